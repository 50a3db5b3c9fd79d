# ===========================================================================
# a1.mk  Silicon revision A1 of both floorplans, in metal
# ===========================================================================

# Reads the layout variables of flow/backend.mk and flow/eco.mk and the
# check procedures of scripts/own_checks.mk, so it is included after them.
ifndef ECO_FINAL_GDS
$(error flow/a1.mk is included before flow/eco.mk)
endif

A1_DESIGN_JSON  := design_a1.json
A1_SYNTH_DIR    := $(BUILD)/synth_a1
A1_RTL_FILES    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(A1_DESIGN_JSON) 2>/dev/null)
A1_LIBERTY      := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
A1_HELD_LAYERS  := Metal4 Metal5 Via3 Via4 TopVia1 TopMetal1
A1_CHECKS_DIR   := $(BUILD)/a1_checks

A1_REVISIONS    := a1 eco_a1
A1_DIR_a1       := $(BUILD)/a1
A1_DIR_eco_a1   := $(BUILD)/eco_a1
A1_BASE_a1      := $(BACKEND_DIR)
A1_BASE_eco_a1  := $(ECO_DIR)
A1_SDC_a1       := $(SDC)
A1_SDC_eco_a1   := $(ECO_SDC)
A1_CONFIG_a1    := signoff/pfe_a1.toml
A1_CONFIG_eco_a1 := signoff/pfe_eco_a1.toml
A1_TARGETS_a1   := --revision base
A1_TARGETS_eco_a1 := --revision eco --base-final $(FINAL_DEF)

.PHONY: a1-synth a1-picture signoff-a1 metal-diff-fails reset-crossings-synth-a1 $(foreach revision,$(A1_REVISIONS), \
        $(revision) metal-diff-$(revision) check-targets-$(revision) equivalence-$(revision) \
        scan-shift-$(revision) xcheck-$(revision) signoff-pfe_$(revision))

# ---------------------------------------------------------------------------
# Synthesis of A1's RTL
# ---------------------------------------------------------------------------

# The same steps as A0's synthesis, in a folder of its own. Sign-off's
# equivalence, the crossing check and the equivalence proof read it.
ifneq ($(SYNTH_DIR),$(A1_SYNTH_DIR))
$(A1_SYNTH_DIR)/pfe.v: FORCE
	@$(MAKE) --no-print-directory DESIGN_JSON=$(A1_DESIGN_JSON) SYNTH_DIR=$(A1_SYNTH_DIR) $@
endif

a1-synth: $(A1_SYNTH_DIR)/pfe.v

# ---------------------------------------------------------------------------
# Metal change of one floorplan
# ---------------------------------------------------------------------------

# $(1) revision. The plan is drawn from the A0 layout's netlist and DEF;
# the stage applies it to the A0 database and routes the changed nets.
define a1_revision
$(A1_DIR_$(1))/plan.inputs.sha256: $(A1_BASE_$(1))/final.odb FORCE
	$$(call stamp,$(A1_BASE_$(1))/final.v $(A1_BASE_$(1))/final.def $(FLOW_DIR)/scan_chains.tsv flow/a1_plan.py)

$(A1_DIR_$(1))/plan.tsv: $(A1_DIR_$(1))/plan.inputs.sha256
	python3 flow/a1_plan.py --netlist $(A1_BASE_$(1))/final.v --def $(A1_BASE_$(1))/final.def \
	  --liberty $(A1_LIBERTY) --chains $(FLOW_DIR)/scan_chains.tsv --chains-out $(A1_DIR_$(1))/scan_chains.tsv \
	  --plan $$@ --spares $(A1_DIR_$(1))/spares_used.tsv --endpoints $(A1_DIR_$(1))/endpoints.tsv

$(A1_DIR_$(1))/metal_a1.inputs.sha256: $(A1_DIR_$(1))/plan.tsv FORCE
	$$(call stamp,$(A1_DIR_$(1))/plan.tsv $(A1_BASE_$(1))/final.odb flow/settings.tcl flow/corners.tcl \
	  flow/eco_procs.tcl flow/interfaces.tcl flow/metal_a1.tcl $(A1_SDC_$(1)))

$(A1_DIR_$(1))/final.odb: $(A1_DIR_$(1))/metal_a1.inputs.sha256
	@start=$$$$(date +%s) && \
	BACKEND_DIR=$(A1_DIR_$(1)) BASE_DIR=$(A1_BASE_$(1)) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(A1_SDC_$(1)) \
	  A1_PLAN=$(A1_DIR_$(1))/plan.tsv $(LAYOUT_TOOL) flow/metal_a1.tcl 2>&1 | tee $(A1_DIR_$(1))/metal_a1.log && \
	echo "metal_a1 $$$$(( $$$$(date +%s) - start )) s" > $(A1_DIR_$(1))/metal_a1.runtime

$(A1_DIR_$(1))/final.def: $(A1_DIR_$(1))/final.odb

$(A1_DIR_$(1))/final.gds: $(A1_DIR_$(1))/final.odb flow/merge_gds.py
	$(GDS_MERGE) --def $(A1_DIR_$(1))/final.def --lef $(KIT_LEFS) --map $(LAYER_MAP) --gds $(KIT_GDS) \
	  --allow-empty '$$(EMPTY_CELLS)' --out $$@ 2>&1 | tee $(A1_DIR_$(1))/gds.log

$(1): $(A1_DIR_$(1))/final.gds

# Cells, nets and masks against the A0 layout
metal-diff-$(1): $(A1_DIR_$(1))/final.odb scripts/metal_diff.py
	python3 scripts/metal_diff.py --before $(A1_BASE_$(1))/final.def --after $(A1_DIR_$(1))/final.def \
	  --plan $(A1_DIR_$(1))/plan.tsv --held $(A1_HELD_LAYERS) --out $(A1_DIR_$(1))/nets_changed.tsv \
	  | tee $(A1_DIR_$(1))/metal_diff.txt

# Clock reports and the targets of the A0 revision
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(A1_DIR_$(1))/clocks/$(mode)_$(corner).rpt)): \
    $(A1_DIR_$(1))/clocks/%.rpt: $(A1_DIR_$(1))/final.odb $(A1_SDC_$(1)) $(SHIFT_SDC) flow/clock_report.tcl flow/corners.tcl
	@mkdir -p $$(@D)
	mode=$$$$(echo $$* | cut -d_ -f1); corner=$$$$(echo $$* | cut -d_ -f2); \
	sdc=$$$$([ $$$$mode = func ] && echo $(A1_SDC_$(1)) || echo $(SHIFT_SDC)); \
	REPORT_MODE=$$$$mode REPORT_CORNER=$$$$corner REPORT_DB=$(A1_DIR_$(1))/final.odb REPORT_FILE=$$@ \
	  BACKEND_DIR=$(A1_DIR_$(1)) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$$$$sdc \
	  $(LAYOUT_TOOL) flow/clock_report.tcl > $(A1_DIR_$(1))/clocks/$$*.log 2>&1

check-targets-$(1): $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(A1_DIR_$(1))/clocks/$(mode)_$(corner).rpt)) \
    $(A1_DIR_$(1))/final.gds $(FINAL_DEF)
	$(TARGET_CHECK) $(TARGET_ARGUMENTS) $(A1_TARGETS_$(1)) --floorplan $(FLOORPLAN_DEF) --final $(A1_DIR_$(1))/final.def \
	  --gds $(A1_DIR_$(1))/final.gds --reports $(A1_DIR_$(1))/clocks --mode func=$(A1_SDC_$(1)) shift=$(SHIFT_SDC) \
	  | tee $(A1_DIR_$(1))/targets.txt

# The routed netlist against A1's RTL, with A1's synthesis as hints
equivalence-$(1): EQUIVALENCE_DIR = $(shell realpath -m $(BUILD))/equivalence_$(1)
equivalence-$(1): RTL_FILES = $(A1_RTL_FILES)
equivalence-$(1): $(A1_DIR_$(1))/final.odb $(A1_SYNTH_DIR)/pfe.v
	rm -rf $$(EQUIVALENCE_DIR)
	mkdir -p $$(EQUIVALENCE_DIR)/inputs
	cp -r $(A1_SYNTH_DIR)/stages $$(EQUIVALENCE_DIR)/inputs/stages
	cp $(A1_DIR_$(1))/final_equivalence.v $$(EQUIVALENCE_DIR)/inputs/pfe_equivalence.v
	$$(EQUIVALENCE_REFERENCE)
	$$(EQUIVALENCE_JOB)
	$$(EQUIVALENCE)

# Every chain of the routed netlist, one of them a register longer
scan-shift-$(1): SCAN_SHIFT_CHAINS = $(A1_DIR_$(1))/scan_chains.tsv
scan-shift-$(1): $(A1_DIR_$(1))/final.odb
	$$(call scan_shift_run,$(SCAN_SHIFT_DIR)_$(1),$(A1_DIR_$(1))/final.v)

# No control output unknown after reset, on the routed netlist
xcheck-$(1): $(A1_DIR_$(1))/final.odb scripts/xcheck.sv
	rm -rf $(XCHECK_DIR)_$(1)
	mkdir -p $(XCHECK_DIR)_$(1)
	cp $(A1_DIR_$(1))/final.v $(XCHECK_DIR)_$(1)/pfe.v
	$$(call expect_pass,XCHECK,$$(call XCHECK_SIMULATION,$(XCHECK_DIR)_$(1)/pfe.v,1),$(XCHECK_DIR)_$(1)/seed_1.log)

# Reset-domain crossings of the routed netlist
reset-crossings-$(1): $(A1_DIR_$(1))/final.odb
	$$(MAKE) --no-print-directory reset-crossings NETLIST=$(A1_DIR_$(1))/final.v \
	  RESET_CROSSINGS_DIR=$(BUILD)/reset_crossings_$(1)

signoff-pfe_$(1): $(A1_DIR_$(1))/final.gds $(A1_SYNTH_DIR)/pfe.v metal-diff-$(1) check-targets-$(1) \
    equivalence-$(1) scan-shift-$(1) xcheck-$(1) reset-crossings-$(1)
	@mkdir -p $(BUILD)/signoff
	signoff run $(A1_CONFIG_$(1)) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfe_$(1) 2>&1 \
	  | tee $(BUILD)/signoff/pfe_$(1).log
	$$(call verdict,$(BUILD)/signoff/pfe_$(1).log,PASS OPEN)
	python3 scripts/changed_slack.py --endpoints $(A1_DIR_$(1))/endpoints.tsv --run $(BUILD)/signoff/pfe_$(1) \
	  | tee $(BUILD)/signoff/pfe_$(1).changed.txt
endef

$(foreach revision,$(A1_REVISIONS),$(eval $(call a1_revision,$(revision))))

# The rewired nets of the base's A1 layout
a1-picture: $(A1_DIR_a1)/final.odb flow/picture_a1.tcl
	DEF_FILE=$(A1_DIR_a1)/final.def NETS_FILE=$(A1_DIR_a1)/nets_changed.tsv \
	  IMAGE_FILE=$(shell realpath -m $(A1_DIR_a1))/pfe_a1_change.png $(PICTURE) flow/picture_a1.tcl

# ---------------------------------------------------------------------------
# RTL and synthesized checks of A1
# ---------------------------------------------------------------------------

# The four-state checks on A1's RTL and synthesized netlist, and the
# crossing check, which must pass on A1 and fail on A0.
reset-crossings-synth-a1: $(A1_SYNTH_DIR)/pfe.v
	$(MAKE) --no-print-directory reset-crossings NETLIST=$(A1_SYNTH_DIR)/pfe.v

xcheck-rtl-a1: $(A1_SYNTH_DIR)/pfe.v
	$(MAKE) --no-print-directory DESIGN_JSON=$(A1_DESIGN_JSON) SYNTH_DIR=$(A1_SYNTH_DIR) \
	  OWN_CHECKS_DIR=$(A1_CHECKS_DIR) xcheck xcheck-netlist

# A copy of the A1 layout with a spare moved and one resized, checked with
# Metal2 held too: each fault must be named.
METAL_DIFF_BAD_DIR := $(A1_CHECKS_DIR)/metal_diff_fails

metal-diff-fails: $(A1_DIR_a1)/final.odb
	@rm -rf $(METAL_DIFF_BAD_DIR) && mkdir -p $(METAL_DIFF_BAD_DIR)
	sed -f tests/cases/metal_diff_faults.sed $(A1_DIR_a1)/final.def > $(METAL_DIFF_BAD_DIR)/final.def
	@if python3 scripts/metal_diff.py --before $(A1_BASE_a1)/final.def --after $(METAL_DIFF_BAD_DIR)/final.def \
	     --plan $(A1_DIR_a1)/plan.tsv --held Metal2 $(A1_HELD_LAYERS) > $(METAL_DIFF_BAD_DIR)/check.txt 2>&1; then \
	  echo "$@: the check passed a layout with faults"; exit 1; fi
	$(call expect_named,$(METAL_DIFF_BAD_DIR)/check.txt,tests/cases/metal_diff_faults.expected)

# The changed-path slack on the base's sign-off run, with an endpoint that
# no table holds added to the list.
CHANGED_SLACK_BAD_DIR := $(A1_CHECKS_DIR)/changed_slack_fails

changed-slack-fails: $(A1_DIR_a1)/plan.tsv
	@rm -rf $(CHANGED_SLACK_BAD_DIR) && mkdir -p $(CHANGED_SLACK_BAD_DIR)
	sed -f tests/cases/changed_slack_faults.sed $(A1_DIR_a1)/endpoints.tsv > $(CHANGED_SLACK_BAD_DIR)/endpoints.tsv
	@if python3 scripts/changed_slack.py --endpoints $(CHANGED_SLACK_BAD_DIR)/endpoints.tsv \
	     --run $(BUILD)/signoff/pfe_a1 > $(CHANGED_SLACK_BAD_DIR)/check.txt 2>&1; then \
	  echo "$@: the check passed a list with faults"; exit 1; fi
	$(call expect_named,$(CHANGED_SLACK_BAD_DIR)/check.txt,tests/cases/changed_slack_faults.expected)

# ---------------------------------------------------------------------------
# Both A1 revisions
# ---------------------------------------------------------------------------

# The checks of A1's RTL and netlists first, then each floorplan's own
# checks and sign-off run.
signoff-a1: reset-crossings-synth-a1 reset-crossings-a0-fails reset-crossings-fails xcheck-rtl-a1 metal-diff-fails \
            signoff-pfe_a1 signoff-pfe_eco_a1
	$(MAKE) --no-print-directory changed-slack-fails

.PHONY: xcheck-rtl-a1 changed-slack-fails
