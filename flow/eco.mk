# ===========================================================================
# eco.mk  ECO revision of pfe on the routed base layout
# ===========================================================================

ECO_DIR        ?= $(BUILD)/eco
ECO_SDC        := constraints/pfe_eco_func.sdc
ECO_PIN_TABLE  := flow/pin_places_eco.csv
ECO_CONFIG     := signoff/pfe_eco_c0.toml
ECO_FINAL_DEF  := $(ECO_DIR)/final.def
ECO_FINAL_GDS  := $(ECO_DIR)/final.gds

.PHONY: eco eco_pins eco_repair eco_route eco-gds eco-clock-reports check-targets-eco eco-equivalence \
        eco-picture base-parasitics scan-shift-eco clean-eco

eco: check-targets-eco

# ---------------------------------------------------------------------------
# Parasitics of the base, as sign-off extracts them
# ---------------------------------------------------------------------------

BASE_RC_DIR    := $(BUILD)/signoff/pfe_rc
BASE_SPEF_SLOW := $(BASE_RC_DIR)/parasitics/slow_1p08V_125C.spef
BASE_SPEF_FAST := $(BASE_RC_DIR)/parasitics/fast_1p32V_m40C.spef

$(BASE_RC_DIR).inputs.sha256: $(BACKEND_DIR)/final.odb FORCE
	$(call stamp,$(FINAL_DEF) $(SIGNOFF_CONFIG) signoff/pfe.limits.toml)

$(BASE_SPEF_SLOW): $(BASE_RC_DIR).inputs.sha256
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BACKEND_DIR) -j $(THREADS) --only parasitics --out $(BASE_RC_DIR) 2>&1 | tee $(BASE_RC_DIR).log
	$(call verdict,$(BASE_RC_DIR).log,PARTIAL)

$(BASE_SPEF_FAST): $(BASE_SPEF_SLOW)

base-parasitics: $(BASE_SPEF_SLOW)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

ECO_LAYOUT      = BACKEND_DIR=$(ECO_DIR) BASE_DIR=$(BACKEND_DIR) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(ECO_SDC) \
                  BASE_SPEF_SLOW=$(BASE_SPEF_SLOW) BASE_SPEF_FAST=$(BASE_SPEF_FAST) $(LAYOUT_TOOL)

# $(1) stage, $(2) its inputs, $(3) its main output
define eco_stage
$(ECO_DIR)/$(1).inputs.sha256: $(2) FORCE
	$$(call stamp,$(2) flow/settings.tcl flow/corners.tcl flow/extract.tcl flow/eco_procs.tcl flow/interfaces.tcl flow/$(1).tcl $(ECO_SDC))

$(3): $(ECO_DIR)/$(1).inputs.sha256
	@start=$$$$(date +%s) && \
	$$(ECO_LAYOUT) flow/$(1).tcl 2>&1 | tee $(ECO_DIR)/$(1).log && \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO_DIR)/$(1).runtime

$(1): $(3)
endef

$(eval $(call eco_stage,eco_pins,$(BACKEND_DIR)/final.odb $(BASE_SPEF_SLOW) $(BASE_SPEF_FAST),$(ECO_DIR)/eco_pins.odb))
$(eval $(call eco_stage,eco_repair,$(ECO_DIR)/eco_pins.odb,$(ECO_DIR)/eco_repair.odb))
$(eval $(call eco_stage,eco_route,$(ECO_DIR)/eco_repair.odb,$(ECO_DIR)/final.odb))

$(ECO_FINAL_DEF): $(ECO_DIR)/final.odb

$(ECO_FINAL_GDS): $(ECO_DIR)/final.odb flow/merge_gds.py
	$(GDS_MERGE) --def $(ECO_FINAL_DEF) --lef $(KIT_LEFS) --map $(LAYER_MAP) --gds $(KIT_GDS) \
	  --allow-empty '$(EMPTY_CELLS)' --out $@ 2>&1 | tee $(ECO_DIR)/gds.log

eco-gds: $(ECO_FINAL_GDS)

# ---------------------------------------------------------------------------
# Clock reports and targets
# ---------------------------------------------------------------------------

ECO_SDC_func   := $(ECO_SDC)
ECO_SDC_shift  := $(SHIFT_SDC)
ECO_CLOCK_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(ECO_DIR)/clocks/$(mode)_$(corner).rpt))

# $(1) mode, $(2) corner
define eco_clock_report
$(ECO_DIR)/clocks/$(1)_$(2).rpt: $(ECO_DIR)/final.odb $(ECO_SDC_$(1)) flow/clock_report.tcl flow/corners.tcl flow/extract.tcl
	@mkdir -p $$(@D)
	REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_DB=$(ECO_DIR)/final.odb REPORT_FILE=$$@ \
	  BACKEND_DIR=$(ECO_DIR) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(ECO_SDC_$(1)) \
	  $(LAYOUT_TOOL) flow/clock_report.tcl > $(ECO_DIR)/clocks/$(1)_$(2).log 2>&1
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call eco_clock_report,$(mode),$(corner)))))

eco-clock-reports: $(ECO_CLOCK_REPORTS)

check-targets-eco: $(ECO_CLOCK_REPORTS) $(ECO_FINAL_GDS) $(CLOCK_REPORTS) $(ECO_PIN_TABLE)
	$(TARGET_CHECK) $(TARGET_ARGUMENTS) --revision eco --base-final $(FINAL_DEF) --pin-table $(ECO_PIN_TABLE) \
	  --floorplan $(FLOORPLAN_DEF) --final $(ECO_FINAL_DEF) --gds $(ECO_FINAL_GDS) --reports $(ECO_DIR)/clocks \
	  --mode func=$(ECO_SDC) shift=$(SHIFT_SDC) | tee $(ECO_DIR)/targets.txt

# ---------------------------------------------------------------------------
# Equivalence of the ECO layout's netlist with the RTL
# ---------------------------------------------------------------------------

eco-equivalence: EQUIVALENCE_DIR = $(shell realpath -m $(BUILD))/eco_equivalence
eco-equivalence: $(ECO_DIR)/final.odb $(SYNTH_DIR)/pfe.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	cp $(ECO_DIR)/final_equivalence.v $(EQUIVALENCE_DIR)/inputs/pfe_equivalence.v
	$(EQUIVALENCE_REFERENCE)
	$(EQUIVALENCE_JOB)
	$(EQUIVALENCE)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

eco-picture: $(ECO_FINAL_DEF)
	DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$(shell realpath -m $(ECO_DIR))/pfe_eco_routed.png \
	  SMALL_IMAGE_FILE=$(shell realpath -m $(ECO_DIR))/pfe_eco_routed_small.png $(PICTURE) flow/picture_routed.tcl
	DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$(shell realpath -m $(ECO_DIR))/pfe_eco_corner.png \
	  $(PICTURE) flow/picture_eco.tcl

clean-eco:
	rm -rf $(ECO_DIR) $(BASE_RC_DIR) $(BASE_RC_DIR).inputs.sha256

# ---------------------------------------------------------------------------
# Scan shift through the ECO layout's netlist
# ---------------------------------------------------------------------------

# The ECO adds no flop, so the chains are the base's.
scan-shift-eco: $(ECO_DIR)/final.odb
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)_eco,$(ECO_DIR)/final.v)
