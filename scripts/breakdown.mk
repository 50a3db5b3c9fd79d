# ===========================================================================
# breakdown.mk  Power, instance and area breakdown of a revision
# ===========================================================================

BUILD                  ?= build
PDK_ROOT               ?= /opt/pdk
FLOW_HOME              ?= /opt/orfs/flow
KIT                    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINE_BUFFER_MASTER     ?= RM_IHPSG13_1P_256x64_c2_bm_bist
FIFO_MASTER            ?= RM_IHPSG13_2P_256x32_c2_bm_bist

# C0 by default. For another revision give its power table, sign-off
# report and final layout, with BREAKDOWN_FINAL_ORIGIN=metal for a metal
# change on the base layout and BREAKDOWN_EXTRA_STAGES for ECO stages.
BREAKDOWN_SIGNOFF      ?= $(BUILD)/signoff/pfe_c0
BREAKDOWN_INSTANCES    ?= $(BREAKDOWN_SIGNOFF)/power/instances.tsv
BREAKDOWN_REPORT       ?= $(BREAKDOWN_SIGNOFF)/report.json
BREAKDOWN_DEF          ?= $(BUILD)/backend/final.def
BREAKDOWN_NETLIST      ?= $(BUILD)/synth/pfe.v
BREAKDOWN_FLOW         ?= $(BUILD)/flow
BREAKDOWN_BACKEND      ?= $(BUILD)/backend
BREAKDOWN_EXTRA_STAGES ?=
BREAKDOWN_FINAL_ORIGIN ?= finish
BREAKDOWN_DIR          ?= $(BUILD)/breakdown

# Revision compared against, from its own breakdown run
BREAKDOWN_BEFORE       ?= B0=$(BUILD)/breakdown_b0
BREAKDOWN_AFTER        ?= C0=$(BREAKDOWN_DIR)

BREAKDOWN_BAD_DIR      := $(BUILD)/breakdown_fails
BREAKDOWN_LEFS         := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                          $(KIT)/sg13g2_sram/lef/$(LINE_BUFFER_MASTER).lef \
                          $(KIT)/sg13g2_sram/lef/$(FIFO_MASTER).lef

# Stage layouts in flow order, each with the origin of what it adds
BREAKDOWN_STAGES       := floorplan=$(BREAKDOWN_FLOW)/floorplan.def \
                          scan=$(BREAKDOWN_FLOW)/scan_swap.def \
                          grid=$(BREAKDOWN_FLOW)/power_grid.def \
                          placement=$(BREAKDOWN_FLOW)/place_global.def \
                          scan=$(BREAKDOWN_FLOW)/scan_stitch.def \
                          placement=$(BREAKDOWN_FLOW)/place_detail.def \
                          spares=$(BREAKDOWN_FLOW)/spares.def \
                          tree=$(BREAKDOWN_BACKEND)/cts_tree.def \
                          tree_repair=$(BREAKDOWN_BACKEND)/cts.def \
                          global_route=$(BREAKDOWN_BACKEND)/route_global.def \
                          detail_route=$(BREAKDOWN_BACKEND)/route_detail.def \
                          route_eco=$(BREAKDOWN_BACKEND)/route_eco.def \
                          finish=$(BREAKDOWN_BACKEND)/final.def \
                          $(BREAKDOWN_EXTRA_STAGES)

BREAKDOWN = python3 scripts/breakdown.py

# $(1) power table, $(2) sign-off report, $(3) layout
BREAKDOWN_POWER = $(BREAKDOWN) power --instances $(1) --report $(2) --def $(3) --lef $(BREAKDOWN_LEFS)

.PHONY: breakdown breakdown-compare breakdown-fails

# $(1) command, $(2) expected lines, $(3) output. Passes only on a non-zero
# exit whose output holds every expected line, so a crash does not count.
define breakdown_expect_fail
	@status=0; $(1) > $(3) 2>&1 || status=$$?; \
	grep '^FAULT\|^breakdown:' $(3); \
	if [ $$status -eq 0 ]; then echo "$@: the breakdown passed faulty inputs"; exit 1; fi; \
	missing=0; while read -r expected; do \
	  case "$$expected" in ''|'#'*) continue ;; esac; \
	  grep -qF -- "$$expected" $(3) || { echo "not reported: $$expected"; missing=1; }; \
	done < $(2); \
	if [ $$missing -ne 0 ]; then echo "$@: FAILED, see $(3)"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Breakdown and comparison
# ---------------------------------------------------------------------------

breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	rm -f $(BREAKDOWN_DIR)/*.rst $(BREAKDOWN_DIR)/*.json
	$(call BREAKDOWN_POWER,$(BREAKDOWN_INSTANCES),$(BREAKDOWN_REPORT),$(BREAKDOWN_DEF)) \
	  --json $(BREAKDOWN_DIR)/power.json > $(BREAKDOWN_DIR)/power.rst
	$(BREAKDOWN) instances --netlist $(BREAKDOWN_NETLIST) --stage $(BREAKDOWN_STAGES) \
	  --def $(BREAKDOWN_DEF) --final-origin $(BREAKDOWN_FINAL_ORIGIN) --lef $(BREAKDOWN_LEFS) \
	  --json $(BREAKDOWN_DIR)/instances.json > $(BREAKDOWN_DIR)/instances.rst
	$(BREAKDOWN) area --def $(BREAKDOWN_DEF) --lef $(BREAKDOWN_LEFS) \
	  --json $(BREAKDOWN_DIR)/area.json > $(BREAKDOWN_DIR)/area.rst
	@grep -h '^CHECK\|^NOTE' $(BREAKDOWN_DIR)/power.rst $(BREAKDOWN_DIR)/instances.rst $(BREAKDOWN_DIR)/area.rst

breakdown-compare:
	$(BREAKDOWN) compare --before $(BREAKDOWN_BEFORE) --after $(BREAKDOWN_AFTER) > $(BREAKDOWN_DIR)/compare.rst
	@echo "$@: $(BREAKDOWN_DIR)/compare.rst"

# ---------------------------------------------------------------------------
# Fault cases
# ---------------------------------------------------------------------------

# First a power table with the leaf buffers' power taken out, one line cut
# short and one row gone; then an unknown master in the layout and a report
# without the clock figure; then a missing stage layout.
breakdown-fails: $(BREAKDOWN_INSTANCES) $(BREAKDOWN_REPORT) $(BREAKDOWN_DEF)
	rm -rf $(BREAKDOWN_BAD_DIR)
	mkdir -p $(BREAKDOWN_BAD_DIR)
	sed -f tests/cases/breakdown_faults.tsv.sed $(BREAKDOWN_INSTANCES) > $(BREAKDOWN_BAD_DIR)/instances.tsv
	sed -f tests/cases/breakdown_faults.def.sed $(BREAKDOWN_DEF) > $(BREAKDOWN_BAD_DIR)/final.def
	sed -f tests/cases/breakdown_faults.report.sed $(BREAKDOWN_REPORT) > $(BREAKDOWN_BAD_DIR)/report.json
	$(call breakdown_expect_fail,$(call BREAKDOWN_POWER,$(BREAKDOWN_BAD_DIR)/instances.tsv,$(BREAKDOWN_REPORT),$(BREAKDOWN_DEF)),tests/cases/breakdown_faults_table.expected,$(BREAKDOWN_BAD_DIR)/table.txt)
	$(call breakdown_expect_fail,$(call BREAKDOWN_POWER,$(BREAKDOWN_INSTANCES),$(BREAKDOWN_BAD_DIR)/report.json,$(BREAKDOWN_BAD_DIR)/final.def),tests/cases/breakdown_faults_layout.expected,$(BREAKDOWN_BAD_DIR)/layout.txt)
	$(call breakdown_expect_fail,$(BREAKDOWN) instances --netlist $(BREAKDOWN_NETLIST) --stage floorplan=$(BREAKDOWN_BAD_DIR)/absent.def --def $(BREAKDOWN_DEF) --lef $(BREAKDOWN_LEFS),tests/cases/breakdown_faults_stage.expected,$(BREAKDOWN_BAD_DIR)/stage.txt)
	@echo "$@: every expected fault reported"
