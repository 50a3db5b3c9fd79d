# ===========================================================================
# backend.mk  Clock tree, routing and finishing stages of pfe
# ===========================================================================

# GDS merge and target check, both through KLayout's Python module
GDS_MERGE       = python3 flow/merge_gds.py
TARGET_CHECK    = python3 scripts/check_targets.py

BACKEND_DIR    ?= $(BUILD)/backend
PLACED_DB      ?= $(FLOW_DIR)/spares.odb
FLOORPLAN_DEF  ?= $(FLOW_DIR)/floorplan.def
SHIFT_SDC      ?= constraints/pfe_shift.sdc
KIT_FLOW       ?= $(FLOW_HOME)/platforms/ihp-sg13g2

FINAL_DEF      := $(BACKEND_DIR)/final.def
FINAL_GDS      := $(BACKEND_DIR)/final.gds

BACKEND         = BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(SDC) PLACED_DB=$(PLACED_DB) $(LAYOUT_TOOL)

.PHONY: clock-compare stage-table backend cts cts_repair route_global route_detail route_eco finish gds clock-reports check-targets \
        check-targets-fails backend-picture fill-trial equivalence-routed clean-backend

backend: check-targets

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# $(1) stage, $(2) its input, $(3) its main output. Each stage reads the
# database of the one before and saves its own with a DEF beside it.
define backend_stage
$(BACKEND_DIR)/$(1).inputs.sha256: $(2) FORCE
	$$(call stamp,$(2) flow/settings.tcl flow/corners.tcl flow/extract.tcl flow/$(1).tcl $(SDC))

$(3): $(BACKEND_DIR)/$(1).inputs.sha256
	@start=$$$$(date +%s) && \
	$$(BACKEND) flow/$(1).tcl 2>&1 | tee $(BACKEND_DIR)/$(1).log && \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(BACKEND_DIR)/$(1).runtime

$(1): $(3)
endef

# Under a clock plan the tree stage builds the plan's trees again.
$(eval $(call backend_stage,cts,$(PLACED_DB) $(if $(CLOCK_TREE_PLAN),$(CLOCK_TREE_PLAN) flow/clock_plan_procs.tcl),$(BACKEND_DIR)/cts_tree.odb))
$(eval $(call backend_stage,cts_repair,$(BACKEND_DIR)/cts_tree.odb,$(BACKEND_DIR)/cts.odb))
$(eval $(call backend_stage,route_global,$(BACKEND_DIR)/cts.odb,$(BACKEND_DIR)/route_global.odb))
$(eval $(call backend_stage,route_detail,$(BACKEND_DIR)/route_global.odb,$(BACKEND_DIR)/route_detail.odb))
$(eval $(call backend_stage,route_eco,$(BACKEND_DIR)/route_detail.odb,$(BACKEND_DIR)/route_eco.odb))
$(eval $(call backend_stage,finish,$(BACKEND_DIR)/route_eco.odb,$(BACKEND_DIR)/final.odb))

$(FINAL_DEF): $(BACKEND_DIR)/final.odb

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

KIT_LEFS       := $(KIT_FLOW)/lef/sg13g2_tech.lef $(KIT_FLOW)/lef/sg13g2_stdcell.lef \
                  $(KIT)/sg13g2_sram/lef/$(LINE_BUFFER_MASTER).lef \
                  $(KIT)/sg13g2_sram/lef/$(FIFO_MASTER).lef
KIT_GDS        := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(KIT)/sg13g2_sram/gds/$(LINE_BUFFER_MASTER).gds \
                  $(KIT)/sg13g2_sram/gds/$(FIFO_MASTER).gds
LAYER_MAP      := $(KIT_FLOW)/sg13g2.map

# The SRAM layouts hold bit-cell placeholders that are empty by design.
EMPTY_CELLS    := ^RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

$(FINAL_GDS): $(BACKEND_DIR)/final.odb flow/merge_gds.py
	$(GDS_MERGE) --def $(FINAL_DEF) --lef $(KIT_LEFS) --map $(LAYER_MAP) --gds $(KIT_GDS) \
	  --allow-empty '$(EMPTY_CELLS)' --out $@ 2>&1 | tee $(BACKEND_DIR)/gds.log

gds: $(FINAL_GDS)

# ---------------------------------------------------------------------------
# Clock reports and targets
# ---------------------------------------------------------------------------

REPORT_MODES   := func shift
REPORT_CORNERS := slow typ fast
MODE_SDC_func  := $(SDC)
MODE_SDC_shift := $(SHIFT_SDC)
CLOCK_REPORTS  := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(BACKEND_DIR)/clocks/$(mode)_$(corner).rpt))

# $(1) mode, $(2) corner: arrivals and slews of the final layout, one
# session each, with parasitics extracted from its wires.
define clock_report
$(BACKEND_DIR)/clocks/$(1)_$(2).rpt: $(BACKEND_DIR)/final.odb $(MODE_SDC_$(1)) flow/clock_report.tcl flow/corners.tcl flow/extract.tcl
	@mkdir -p $$(@D)
	REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_DB=$(BACKEND_DIR)/final.odb REPORT_FILE=$$@ \
	  BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(MODE_SDC_$(1)) \
	  $(LAYOUT_TOOL) flow/clock_report.tcl > $(BACKEND_DIR)/clocks/$(1)_$(2).log 2>&1
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call clock_report,$(mode),$(corner)))))

clock-reports: $(CLOCK_REPORTS)

TARGET_ARGUMENTS = --lef $(KIT_LEFS) --map $(LAYER_MAP) --corners $(REPORT_CORNERS) $(TARGET_OUTLINE)
PIN_TABLE      ?= flow/pin_places.csv

check-targets: $(CLOCK_REPORTS) $(FINAL_GDS) $(PIN_TABLE)
	$(TARGET_CHECK) $(TARGET_ARGUMENTS) --pin-table $(PIN_TABLE) --floorplan $(FLOORPLAN_DEF) --final $(FINAL_DEF) \
	  --gds $(FINAL_GDS) --reports $(BACKEND_DIR)/clocks --mode func=$(SDC) shift=$(SHIFT_SDC) | tee $(BACKEND_DIR)/targets.txt

# The same check on copies with the faults of the test case; it passes only
# when the check fails and names every fault.
BAD_TARGETS    := $(BACKEND_DIR)/bad_targets

# The faults name pin places and the die, so each part has its own set.
TARGET_FAULTS_c0 := tests/cases/targets_faults
TARGET_FAULTS_d0 := tests/cases/targets_faults_d0
TARGET_FAULTS_d1 := tests/cases/targets_faults_d0
TARGET_FAULTS  := $(TARGET_FAULTS_$(PART))

check-targets-fails: $(CLOCK_REPORTS) $(FINAL_GDS) $(PIN_TABLE)
	@rm -rf $(BAD_TARGETS) && mkdir -p $(BAD_TARGETS)/clocks
	cp $(CLOCK_REPORTS) $(BAD_TARGETS)/clocks/
	sed -f tests/cases/targets_faults.report.sed $(BACKEND_DIR)/clocks/func_slow.rpt > $(BAD_TARGETS)/clocks/func_slow.rpt
	sed -e '/^end /d' $(BACKEND_DIR)/clocks/shift_typ.rpt > $(BAD_TARGETS)/clocks/shift_typ.rpt
	rm $(BAD_TARGETS)/clocks/shift_fast.rpt
	sed -f $(TARGET_FAULTS).def.sed $(FINAL_DEF) > $(BAD_TARGETS)/final.def
	sed -f tests/cases/targets_faults.floorplan.sed $(FLOORPLAN_DEF) > $(BAD_TARGETS)/floorplan.def
	cat $(SDC) tests/cases/targets_faults.sdc > $(BAD_TARGETS)/func.sdc
	@if $(TARGET_CHECK) $(TARGET_ARGUMENTS) --pin-table $(PIN_TABLE) --floorplan $(BAD_TARGETS)/floorplan.def \
	     --final $(BAD_TARGETS)/final.def --gds $(FINAL_GDS) --reports $(BAD_TARGETS)/clocks \
	     --mode func=$(BAD_TARGETS)/func.sdc shift=$(SHIFT_SDC) \
	     > $(BAD_TARGETS)/check.txt 2>&1; then \
	  echo "check-targets-fails: the check passed a layout with faults"; exit 1; fi
	@missing=0; while read -r expected; do \
	  if [[ -n "$$expected" && "$$expected" != \#* ]]; then \
	    grep -qF -- "$$expected" $(BAD_TARGETS)/check.txt || { echo "not reported: $$expected"; missing=1; }; \
	  fi; done < $(TARGET_FAULTS).expected; \
	grep '^FAULT\|^check_targets' $(BAD_TARGETS)/check.txt; exit $$missing

# ---------------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# ---------------------------------------------------------------------------

# The routed netlist holds the spare cells, whose outputs are open.
equivalence-routed: EQUIVALENCE_DIR = $(shell realpath -m $(BUILD))/routed_equivalence
equivalence-routed: $(BACKEND_DIR)/final.odb $(SYNTH_DIR)/pfe.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	cp $(BACKEND_DIR)/final_equivalence.v $(EQUIVALENCE_DIR)/inputs/pfe_equivalence.v
	$(EQUIVALENCE_REFERENCE)
	$(EQUIVALENCE_JOB)
	$(EQUIVALENCE)

# ---------------------------------------------------------------------------
# Fill trial
# ---------------------------------------------------------------------------

# A layout routed without fill (the route_eco database of release 1.0,
# given as FILL_TRIAL_DB) filled with decap cells after routing, merged to
# GDS and judged by sign-off's rule decks alone, with the same fill on the
# build's database before detailed routing (route_global.odb beside it) for
# comparison, and the routed Metal1 next to each kind of fill cell. It shows
# why the fill now goes in ahead of detailed routing; its layout is not the
# block's.
FILL_TRIAL_DIR := $(BUILD)/fill_trial
FILL_TRIAL_UNROUTED = $(dir $(FILL_TRIAL_DB))route_global.odb

$(FILL_TRIAL_DIR)/final.odb: $(FILL_TRIAL_DB) flow/fill_trial.tcl
	@test -f "$(FILL_TRIAL_DB)" || { echo "fill-trial: give FILL_TRIAL_DB, a database routed without fill"; exit 1; }
	@mkdir -p $(@D)/unrouted
	TRIAL_ROUTED=0 TRIAL_DB=$(FILL_TRIAL_UNROUTED) TRIAL_DIR=$(FILL_TRIAL_DIR)/unrouted $(BACKEND) flow/fill_trial.tcl 2>&1 \
	  | tee $(FILL_TRIAL_DIR)/unrouted/fill_trial.log
	TRIAL_ROUTED=1 TRIAL_DB=$(FILL_TRIAL_DB) TRIAL_DIR=$(FILL_TRIAL_DIR) $(BACKEND) flow/fill_trial.tcl 2>&1 | tee $(FILL_TRIAL_DIR)/fill_trial.log

$(FILL_TRIAL_DIR)/final.gds: $(FILL_TRIAL_DIR)/final.odb flow/merge_gds.py
	$(GDS_MERGE) --def $(FILL_TRIAL_DIR)/final.def --lef $(KIT_LEFS) --map $(LAYER_MAP) --gds $(KIT_GDS) \
	  --allow-empty '$(EMPTY_CELLS)' --out $@ 2>&1 | tee $(FILL_TRIAL_DIR)/gds.log

fill-trial: $(FILL_TRIAL_DIR)/final.gds
	python3 scripts/fill_metal1.py --def $(FILL_TRIAL_DIR)/final.def | tee $(FILL_TRIAL_DIR)/metal1.txt
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FILL_TRIAL_DIR) -j $(THREADS) --only drc \
	  --out $(FILL_TRIAL_DIR)/signoff 2>&1 | tee $(FILL_TRIAL_DIR)/signoff.log

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

backend-picture: $(FINAL_DEF)
	DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(shell realpath -m $(BACKEND_DIR))/pfe_routed.png \
	  SMALL_IMAGE_FILE=$(shell realpath -m $(BACKEND_DIR))/pfe_routed_small.png $(PICTURE) flow/picture_routed.tcl
	DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(shell realpath -m $(BACKEND_DIR))/pfe_spares.png $(PICTURE) flow/picture_spares.tcl
	DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(shell realpath -m $(BACKEND_DIR))/pfe_clock_tree.png $(PICTURE) flow/picture_tree.tcl

clean-backend:
	rm -rf $(BACKEND_DIR)/*.odb $(BACKEND_DIR)/*.def $(BACKEND_DIR)/*.sha256 $(BACKEND_DIR)/clocks $(BAD_TARGETS)

# ---------------------------------------------------------------------------
# Clock plan against the routed trees
# ---------------------------------------------------------------------------

# Under a clock plan: the plan's arrivals at the clock pins of the 100 worst
# setup paths against those of the final layout, on its extracted wires.
CLOCK_COMPARE  := $(BACKEND_DIR)/clock_compare.tsv

$(CLOCK_COMPARE): $(BACKEND_DIR)/final.odb $(CLOCK_PLAN) flow/clock_compare.tcl flow/corners.tcl flow/extract.tcl
	@test -n "$(CLOCK_PLAN)" || { echo "clock-compare: part $(PART) has no clock plan"; exit 1; }
	COMPARE_DB=$(BACKEND_DIR)/final.odb COMPARE_ROUTED=1 COMPARE_FILE=$@.new COMPARE_PATHS=100 \
	  COMPARE_PLAN=$(CLOCK_PLAN) BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(SDC) \
	  $(LAYOUT_TOOL) flow/clock_compare.tcl > $(BACKEND_DIR)/clock_compare.log 2>&1
	mv $@.new $@
	@grep -h '^clock_compare:' $(BACKEND_DIR)/clock_compare.log

clock-compare: $(CLOCK_COMPARE)

# Setup and hold slack of each stage and at sign-off
stage-table:
	python3 scripts/stage_table.py --flow $(FLOW_DIR) --backend $(BACKEND_DIR) --report $(SIGNOFF_DIR)/report.json \
	  --out $(BACKEND_DIR)/stage_table.rst
