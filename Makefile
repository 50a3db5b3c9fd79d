# ===========================================================================
# Makefile  Synthesis, placement and checks of the pfe block
# ===========================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# ---------------------------------------------------------------------------
# Part
# ---------------------------------------------------------------------------

# C0 by default. PART=d1 builds revision D1 of the 2048 x 256 derivative in
# a build folder of its own, with its larger line buffers and without the
# ECO floorplan. PART=d0 builds revision D0 with the flow of this commit;
# D0's released layout rebuilds from the commit of release 4.1 (README).
PART           ?= c0
BUILD          ?= build
BUILD_ROOT     := $(BUILD)
FIFO_MASTER    := RM_IHPSG13_2P_256x32_c2_bm_bist

ifeq ($(PART),c0)
DESIGN_JSON    ?= design_c0.json
SIGNOFF_CONFIG := signoff/pfe_c0.toml
LINE_BUFFER_MASTER := RM_IHPSG13_1P_256x64_c2_bm_bist
PIN_TABLE      := flow/pin_places.csv
TARGET_OUTLINE :=
REVISIONS      := base eco
FLOORPLAN_FAULTS := tests/cases/floorplan_faults
else ifneq ($(filter $(PART),d0 d1),)
DESIGN_JSON    ?= design_$(PART).json
SIGNOFF_CONFIG := signoff/pfe_$(PART).toml
LINE_BUFFER_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
PIN_TABLE      := flow/pin_places_d0.csv
TARGET_OUTLINE := --die-area-goal $(SIGNOFF_CONFIG)
REVISIONS      := base
FLOORPLAN_FAULTS := tests/cases/floorplan_faults_d0
override BUILD := $(BUILD)/$(PART)
else
$(error PART=$(PART): the parts are c0, d0 and d1)
endif

# Placement of D1 times against the clock arrivals of a trial tree
# (flow/settings.tcl, clock_predictions).
ifeq ($(PART),d1)
CLOCK_PLAN     = $(FLOW_DIR)/clock_plan.tsv
CLOCK_TREE_PLAN = $(FLOW_DIR)/clock_tree_plan.tsv
else
CLOCK_PLAN     =
CLOCK_TREE_PLAN =
endif

# Breakdowns compared: D0 against C0 of the same build, D1 against D0's
# breakdown of release 4.1, committed with its record.
ifeq ($(PART),d0)
BREAKDOWN_BEFORE := C0=$(BUILD_ROOT)/breakdown
BREAKDOWN_AFTER  := D0=$(BUILD)/breakdown
else ifeq ($(PART),d1)
BREAKDOWN_BEFORE := D0=runs/breakdown_d0
BREAKDOWN_AFTER  := D1=$(BUILD)/breakdown
endif

# The stage scripts take the part's settings from flow/settings.tcl.
export PART LINE_BUFFER_MASTER

SIGNOFF_DIR     = $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

BREAKDOWN_SIGNOFF = $(SIGNOFF_DIR)

# Sign-off runs started by the top-level signoff target, up to three side by
# side under make -j4, take five threads each, the layout stages their own.
SIGNOFF_THREADS ?= $(THREADS)

SDC            ?= constraints/pfe_func.sdc
KIT            ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

SYNTH_DIR      := $(BUILD)/synth
FLOW_DIR       := $(BUILD)/flow
EQUIVALENCE_DIR = $(shell realpath -m $(BUILD))/equivalence
EQUIVALENCE_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/$(LINE_BUFFER_MASTER)_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/$(FIFO_MASTER)_slow_1p08V_125C.lib

RTL_FILES      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    $(DESIGN_JSON) 2>/dev/null)

include tools/tools.mk

.PHONY: all synth signoff floorplan scan_swap power_grid place_global scan_stitch place_detail timing spares \
        ci-flow check-floorplan check-floorplan-fails check-constraints-fails equivalence picture floorplan-trial \
        early signoff-early bench ci-targets model-test cases-check clean-flow FORCE

.DEFAULT_GOAL := all

all: ci-flow

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The targets that CI runs, in order.
CI_TARGETS     := model-test cases-check bench signoff-early ci-flow equivalence scan-shift scan-shift-fails \
                  xcheck xcheck-fails reset-crossings reset-crossings-fails fifo-reset fifo-reset-fails \
                  line-buffer-read line-buffer-read-fails line-memory-hold line-memory-hold-fails rtl-equivalence \
                  rtl-equivalence-fails d1-rtl-equivalence d1-rtl-equivalence-fails bench-package-check \
                  bench-package-check-fails d1-cases-check d1-bench d1-widening-fails-ci d1-line-buffer-read \
                  d1-signoff-early d1-check-floorplan d1-check-floorplan-fails d1-equivalence register-values \
                  register-values-fails d1-register-values d1-register-values-fails d1-widening-reference-fails

ci-targets:
	@echo $(CI_TARGETS)

# A target of D0 or D1 from the default part, as CI calls it: d1-bench is
# make PART=d1 bench. d1-rtl-equivalence is a target of its own.
d0-%:
	$(MAKE) PART=d0 $*

d1-%:
	$(MAKE) PART=d1 $*

# Reference model tests and the check of the committed cases against it.
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model-test cases-check:
	@echo "$@: model/model.mk not found"; exit 1
endif

# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------

BENCH_DIR      := $(BUILD)/signoff/bench
EARLY_DIR      := $(FLOW_DIR)/early

# $(1) log, $(2) verdicts accepted: the last verdict line of the log, such
# as "SIGNOFF PARTIAL pfe (not signed off): ...", must give one of them.
define verdict
	@verdict=$$(awk '/^SIGNOFF [A-Z]+ / { verdict = $$2 } END { print verdict }' $(1)); \
	if [[ " $(2) " != *" $$verdict "* ]]; then \
	  echo "$@: verdict '$${verdict:-none}', wanted one of: $(2)"; exit 1; fi; \
	echo "$@: SIGNOFF $$verdict"
endef

# Lists of checks for the bench runs: CI runs the wide-row bench without its
# mutants and coverage.
BENCH_CHECKS_c0 := lock,design,bench,mutants,coverage
BENCH_CHECKS_d0 := lock,design,bench
BENCH_CHECKS_d1 := lock,design,bench
BENCH_CHECKS   ?= $(BENCH_CHECKS_$(PART))

# $(1) out folder. The sha256 of every input of a run is taken before it
# starts, since the run empties its folder, and is placed beside its report
# once the verdict is accepted, so that a later check can judge the report
# by the content it was made from.
define input_manifest
	python3 scripts/reference_manifest.py write $(SIGNOFF_CONFIG) $(1).inputs.sha256
endef

define place_manifest
	mv $(1).inputs.sha256 $(1)/inputs.sha256
endef

bench:
	@mkdir -p $(dir $(BENCH_DIR))
	$(call input_manifest,$(BENCH_DIR))
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only $(BENCH_CHECKS) --out $(BENCH_DIR) 2>&1 \
	  | tee $(BENCH_DIR).log
	$(call verdict,$(BENCH_DIR).log,PASS PARTIAL)
	$(call place_manifest,$(BENCH_DIR))

early: $(FLOW_DIR)/place_detail.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_DIR)/place_detail.def --out $(EARLY_DIR) 2>&1 \
	  | tee $(EARLY_DIR).log
	$(call verdict,$(EARLY_DIR).log,PARTIAL)

signoff-early: early

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the sha256 of a step's inputs and is rewritten only when
# they change, so a step reruns on new content and never on new dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(SYNTH_DIR)/inputs.sha256: $(DESIGN_JSON) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/pfe.v: $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SYNTH_DIR)/stages
	@start=$$(date +%s) && \
	$(SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/synth.log && \
	echo "synthesis $$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/runtime.txt
	python3 scripts/count_cells.py $(SYNTH_DIR)/pfe.v $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  | tee $(SYNTH_DIR)/unit_cells.txt

synth: $(SYNTH_DIR)/pfe.v

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# Procedure files that a stage sources besides the settings
STAGE_FILES_floorplan     := $(sort flow/pin_places.csv $(wildcard $(PIN_TABLE)))
STAGE_FILES_place_detail  := flow/reset_tree.tcl flow/ties.tcl flow/clock_plan_procs.tcl
STAGE_FILES_timing        := flow/clock_plan_procs.tcl

# $(1) stage, $(2) its input, $(3) its main output. Every stage reads the
# database of the one before and saves its own with a DEF beside it.
define layout_stage
$(FLOW_DIR)/$(1).inputs.sha256: $(2) FORCE
	$$(call stamp,$(2) flow/settings.tcl flow/$(1).tcl $(SDC) $(STAGE_FILES_$(1)))

$(3): $(FLOW_DIR)/$(1).inputs.sha256
	@start=$$$$(date +%s) && \
	$$(LAYOUT) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/$(1).log && \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(FLOW_DIR)/$(1).runtime

$(1): $(3)
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/pfe.v,$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/floorplan.odb,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call layout_stage,power_grid,$(FLOW_DIR)/scan_swap.odb,$(FLOW_DIR)/power_grid.odb))
$(eval $(call layout_stage,place_global,$(FLOW_DIR)/power_grid.odb,$(FLOW_DIR)/place_global.odb))
$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/place_global.odb,$(FLOW_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,place_detail,$(FLOW_DIR)/scan_stitch.odb $(CLOCK_PLAN) $(CLOCK_TREE_PLAN),$(FLOW_DIR)/place_detail.odb))
$(eval $(call layout_stage,timing,$(FLOW_DIR)/place_detail.odb $(CLOCK_PLAN),$(FLOW_DIR)/timing.passed))
$(eval $(call layout_stage,spares,$(FLOW_DIR)/place_detail.odb,$(FLOW_DIR)/spares.odb))

# The clock plan of a part whose placement repair times against predicted
# clock arrivals: the trees of the tree stage, built on the stitched
# placement in a folder of their own, each clock pin's arrival, and the
# trees cell by cell for the tree stage.
ifneq ($(CLOCK_PLAN),)
CLOCK_PLAN_DIR := $(FLOW_DIR)/clock_plan

$(FLOW_DIR)/clock_plan.inputs.sha256: $(FLOW_DIR)/scan_stitch.odb FORCE
	$(call stamp,$(FLOW_DIR)/scan_stitch.odb flow/settings.tcl flow/corners.tcl flow/cts.tcl flow/clock_plan.tcl $(SDC))

$(CLOCK_PLAN): $(FLOW_DIR)/clock_plan.inputs.sha256
	@mkdir -p $(CLOCK_PLAN_DIR)
	@start=$$(date +%s) && \
	BACKEND_DIR=$(CLOCK_PLAN_DIR) PLACED_DB=$(FLOW_DIR)/scan_stitch.odb $(LAYOUT) flow/clock_plan.tcl 2>&1 \
	  | tee $(FLOW_DIR)/clock_plan.log && \
	echo "clock_plan $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/clock_plan.runtime

$(CLOCK_TREE_PLAN): $(CLOCK_PLAN) ;

clock_plan: $(CLOCK_PLAN)
endif

# ---------------------------------------------------------------------------
# Floorplan and scan check
# ---------------------------------------------------------------------------

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --part $(PART) --pin-table $(PIN_TABLE) --lef-dir $(KIT)

check-floorplan: $(FLOW_DIR)/place_detail.odb
	$(FLOORPLAN_CHECK) --settings flow/settings.tcl --floorplan $(FLOW_DIR)/floorplan.def \
	  --placed $(FLOW_DIR)/place_detail.def --chains $(FLOW_DIR)/scan_chains.tsv

# The same check on a copy of the layout with the faults of the part's test
# case applied; it passes only when the check fails and names every fault.
check-floorplan-fails: $(FLOW_DIR)/place_detail.odb
	@mkdir -p $(FLOW_DIR)/bad_case
	sed -f $(FLOORPLAN_FAULTS).def.sed -f $(FLOORPLAN_FAULTS).outline.sed $(FLOW_DIR)/floorplan.def \
	  > $(FLOW_DIR)/bad_case/floorplan.def
	sed -f $(FLOORPLAN_FAULTS).def.sed $(FLOW_DIR)/place_detail.def > $(FLOW_DIR)/bad_case/place_detail.def
	sed -f $(FLOORPLAN_FAULTS).chains.sed $(FLOW_DIR)/scan_chains.tsv > $(FLOW_DIR)/bad_case/scan_chains.tsv
	sed -f $(FLOORPLAN_FAULTS).settings.sed flow/settings.tcl > $(FLOW_DIR)/bad_case/settings.tcl
	@if $(FLOORPLAN_CHECK) --settings $(FLOW_DIR)/bad_case/settings.tcl \
	     --floorplan $(FLOW_DIR)/bad_case/floorplan.def --placed $(FLOW_DIR)/bad_case/place_detail.def \
	     --chains $(FLOW_DIR)/bad_case/scan_chains.tsv > $(FLOW_DIR)/bad_case/check.txt 2>&1; then \
	  echo "check-floorplan-fails: the check passed a layout with faults"; exit 1; fi
	@missing=0; while read -r expected; do \
	  if [[ -n "$$expected" && "$$expected" != \#* ]]; then \
	    grep -qF -- "$$expected" $(FLOW_DIR)/bad_case/check.txt || { echo "not reported: $$expected"; missing=1; }; \
	  fi; done < $(FLOORPLAN_FAULTS).expected; \
	cat $(FLOW_DIR)/bad_case/check.txt; exit $$missing

# The floorplan stage with constraints that name a missing port must stop.
UNMATCHED_DIR  := $(BUILD)/unmatched_constraints

check-constraints-fails: $(SYNTH_DIR)/pfe.v
	@mkdir -p $(UNMATCHED_DIR)
	@if FLOW_DIR=$(UNMATCHED_DIR) SDC_FILE=tests/cases/unmatched_port.sdc NETLIST=$(SYNTH_DIR)/pfe.v \
	     $(LAYOUT_TOOL) flow/floorplan.tcl > $(UNMATCHED_DIR)/floorplan.log 2>&1; then \
	  echo "check-constraints-fails: a constraint that matches nothing was accepted"; exit 1; fi
	@grep -h "pix_missing\|warnings while reading" $(UNMATCHED_DIR)/floorplan.log

# ---------------------------------------------------------------------------
# CI flow and equivalence
# ---------------------------------------------------------------------------

ci-flow: $(FLOW_DIR)/timing.passed $(FLOW_DIR)/spares.odb check-floorplan check-floorplan-fails check-constraints-fails
	@cat $(SYNTH_DIR)/runtime.txt $(FLOW_DIR)/*.runtime
	@grep -h "^timing:" $(FLOW_DIR)/timing.log

equivalence: $(FLOW_DIR)/place_detail.odb
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	cp $(FLOW_DIR)/pfe_equivalence.v $(EQUIVALENCE_DIR)/inputs/
	$(EQUIVALENCE_REFERENCE)
	$(EQUIVALENCE_JOB)
	$(EQUIVALENCE)

# ---------------------------------------------------------------------------
# Floorplan trial
# ---------------------------------------------------------------------------

# The placed layout routed globally with ideal clocks, with the bus lengths
# of every line buffer, for comparing macro arrangements. Another
# arrangement than the part's is named by MACRO_ARRANGEMENT in the
# environment, in a build folder of its own.
FLOORPLAN_TRIAL_DIR := $(BUILD)/floorplan_trial

floorplan-trial: $(FLOW_DIR)/spares.odb
	@mkdir -p $(FLOORPLAN_TRIAL_DIR)
	BACKEND_DIR=$(FLOORPLAN_TRIAL_DIR) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(SDC) PLACED_DB=$(FLOW_DIR)/spares.odb \
	  $(LAYOUT_TOOL) flow/floorplan_trial.tcl 2>&1 | tee $(FLOORPLAN_TRIAL_DIR)/trial.log | grep '^trial: '
	@grep -h 'GRT-0018\|GRT-9010' $(FLOORPLAN_TRIAL_DIR)/trial.log || true

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

picture: $(FLOW_DIR)/place_detail.odb
	DEF_FILE=$(FLOW_DIR)/place_detail.def IMAGE_FILE=$(shell realpath -m $(FLOW_DIR))/pfe_placed.png \
	  SMALL_IMAGE_FILE=$(shell realpath -m $(FLOW_DIR))/pfe_placed_small.png $(PICTURE) flow/picture.tcl

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR) $(UNMATCHED_DIR) $(BENCH_DIR) $(BENCH_DIR).log

# ---------------------------------------------------------------------------
# Clock tree, routing, finishing and the whole sign-off run
# ---------------------------------------------------------------------------

include flow/backend.mk
include flow/eco.mk
include scripts/eco_checks.mk
include scripts/own_checks.mk
include flow/handoff.mk
include scripts/capacitance.mk
include scripts/reset_crossings.mk
include scripts/fifo_reset.mk
include scripts/line_buffer_read.mk
include scripts/widening_fails.mk
include scripts/rtl_equivalence.mk
include scripts/bench_package.mk
include scripts/breakdown.mk

ECO_SIGNOFF_DIR := $(BUILD)/signoff/pfe_eco_c0

.PHONY: signoff-part signoff-c0 signoff-d0 signoff-d1 signoff-base signoff-eco breakdown-eco

# Every part of the release to GDS and through sign-off: C0 of both
# floorplans and D1, each part in a make of its own. D1's breakdown is set
# against D0's of release 4.1. D1's widening fault patches run last, judged
# against D1's whole sign-off run, so that a missed patch holds up nothing
# else, twelve side by side since nothing else runs then. D0 rebuilds from
# the commit of release 4.1 (README).
signoff: export SIGNOFF_THREADS := 5
signoff: signoff-c0 signoff-d1
	$(MAKE) PART=d1 breakdown-compare
	$(MAKE) PART=d1 widening-fails WIDENING_REFERENCE=$(BUILD)/d1/signoff/pfe_d1 WIDENING_JOBS=12

signoff-c0 signoff-d0 signoff-d1: signoff-%:
	$(MAKE) PART=$* signoff-part

# Each floorplan of the part to GDS, with the project's own checks and then
# the whole sign-off run; then the hand-off views, the port slack of each
# interface, which reads every floorplan, and the power, cell and area
# breakdown of each.
ifeq ($(PART),c0)
signoff-part: signoff-base signoff-eco
	$(MAKE) handoff
	$(MAKE) port-slack port-slack-fails
	$(MAKE) breakdown breakdown-eco breakdown-fails
else
signoff-part: signoff-base
	$(MAKE) handoff
	$(MAKE) port-slack port-slack-fails
	$(MAKE) breakdown breakdown-fails
	$(if $(CLOCK_PLAN),$(MAKE) clock-compare stage-table)
endif

signoff-base: $(FINAL_GDS) check-targets check-targets-fails scan-shift-routed scan-shift-spare-fails xcheck xcheck-netlist \
              xcheck-routed \
              equivalence-routed
	@mkdir -p $(dir $(SIGNOFF_DIR))
	$(call input_manifest,$(SIGNOFF_DIR))
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) 2>&1 | tee $(SIGNOFF_DIR).log
	$(call verdict,$(SIGNOFF_DIR).log,PASS OPEN)
	$(call place_manifest,$(SIGNOFF_DIR))

signoff-eco: $(ECO_FINAL_GDS) check-targets-eco check-targets-eco-fails eco-budget eco-budget-fails \
             eco-equivalence scan-shift-eco xcheck-eco
	@mkdir -p $(dir $(ECO_SIGNOFF_DIR))
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) 2>&1 | tee $(ECO_SIGNOFF_DIR).log
	$(call verdict,$(ECO_SIGNOFF_DIR).log,PASS OPEN)

# The ECO floorplan's breakdown: its stages follow the base layout's.
breakdown-eco:
	$(MAKE) breakdown BREAKDOWN_INSTANCES=$(ECO_SIGNOFF_DIR)/power/instances.tsv \
	  BREAKDOWN_REPORT=$(ECO_SIGNOFF_DIR)/report.json BREAKDOWN_DEF=$(ECO_FINAL_DEF) \
	  BREAKDOWN_EXTRA_STAGES="eco=$(ECO_DIR)/eco_pins.def eco=$(ECO_DIR)/eco_repair.def" BREAKDOWN_FINAL_ORIGIN=eco \
	  BREAKDOWN_DIR=$(BUILD)/breakdown_eco

FORCE:
