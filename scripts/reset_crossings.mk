# ===========================================================================
# reset_crossings.mk  Reset-domain crossings of a gate netlist
# ===========================================================================

BUILD                   ?= build
PDK_ROOT                ?= /opt/pdk
KIT                     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINE_BUFFER_MASTER      ?= RM_IHPSG13_1P_256x64_c2_bm_bist
FIFO_MASTER             ?= RM_IHPSG13_2P_256x32_c2_bm_bist
DESIGN_JSON             ?= design_c0.json

# The synthesized netlist by default. Any routed netlist can be given,
# such as NETLIST=$(BUILD)/backend/final.v.
NETLIST                 ?= $(BUILD)/synth/pfe.v

RESET_CROSSINGS_DIR     := $(BUILD)/reset_crossings
RESET_CROSSINGS_LIBS    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $(KIT)/sg13g2_sram/lib/$(LINE_BUFFER_MASTER)_slow_1p08V_125C.lib \
                           $(KIT)/sg13g2_sram/lib/$(FIFO_MASTER)_slow_1p08V_125C.lib

# $(1) netlist, $(2) accepted paths
RESET_CROSSINGS_RUN = python3 scripts/reset_crossings.py --netlist $(1) --accepted $(2) \
                      --liberty $(RESET_CROSSINGS_LIBS) --design $(DESIGN_JSON)

.PHONY: reset-crossings reset-crossings-fails

# $(1) netlist, $(2) accepted paths, $(3) expected lines, $(4) output.
# Passes only on a non-zero exit whose output holds every expected line,
# so a crash or a missing file does not count.
define reset_crossings_expect_fail
	@mkdir -p $(RESET_CROSSINGS_DIR)
	@status=0; $(call RESET_CROSSINGS_RUN,$(1),$(2)) > $(4) 2>&1 || status=$$?; \
	grep -v '^LISTED ' $(4) | tail -n 20; \
	if [ $$status -eq 0 ]; then echo "$@: the check passed a netlist with faults"; exit 1; fi; \
	missing=0; while read -r expected; do \
	  case "$$expected" in ''|'#'*) continue ;; esac; \
	  grep -qxF -- "$$expected" $(4) || { echo "not reported: $$expected"; missing=1; }; \
	done < $(3); \
	if [ $$missing -ne 0 ]; then echo "$@: FAILED, see $(4)"; exit 1; fi; \
	echo "$@: every expected line reported"
endef

# ---------------------------------------------------------------------------
# Crossings against the accepted list
# ---------------------------------------------------------------------------

reset-crossings:
	@mkdir -p $(RESET_CROSSINGS_DIR)
	@status=0; $(call RESET_CROSSINGS_RUN,$(NETLIST),scripts/reset_crossings.tsv) > $(RESET_CROSSINGS_DIR)/check.txt 2>&1 \
	  || status=$$?; cat $(RESET_CROSSINGS_DIR)/check.txt; exit $$status

# ---------------------------------------------------------------------------
# Fault cases
# ---------------------------------------------------------------------------

# A small netlist with one unlisted crossing, one listed crossing and a
# stale line in its own list, beside paths that the case analysis, a tied
# clock or a shared clock domain must leave out.
reset-crossings-fails:
	$(call reset_crossings_expect_fail,tests/cases/reset_crossing_faults.v,tests/cases/reset_crossing_faults.tsv,tests/cases/reset_crossing_faults.expected,$(RESET_CROSSINGS_DIR)/faults.txt)
