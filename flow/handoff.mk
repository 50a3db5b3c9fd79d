# ===========================================================================
# handoff.mk  Integration views of every pfe revision and their check
# ===========================================================================

include tools/handoff_tools.mk

HANDOFF_ROOT      ?= $(BUILD)/handoff
HANDOFF_REVISIONS ?= $(REVISIONS)
HANDOFF_CORNERS   := slow typ fast
HANDOFF_MODES     := func shift

CORNER_NAME_slow  := slow_1p08V_125C
CORNER_NAME_typ   := typ_1p20V_25C
CORNER_NAME_fast  := fast_1p32V_m40C

# The platform's cell and line-buffer Liberty, as sign-off reads them, and
# the kit's view of the FIFO SRAM, which the platform lacks
SRAM_LIB_DIR      := $(KIT)/sg13g2_sram/lib
HANDOFF_LIBS_slow := $(KIT_FLOW)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(KIT_FLOW)/lib/$(LINE_BUFFER_MASTER)_slow_1p08V_125C.lib \
                     $(SRAM_LIB_DIR)/$(FIFO_MASTER)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ  := $(KIT_FLOW)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(KIT_FLOW)/lib/$(LINE_BUFFER_MASTER)_typ_1p20V_25C.lib \
                     $(SRAM_LIB_DIR)/$(FIFO_MASTER)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast := $(KIT_FLOW)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(KIT_FLOW)/lib/$(LINE_BUFFER_MASTER)_fast_1p32V_m55C.lib \
                     $(SRAM_LIB_DIR)/$(FIFO_MASTER)_fast_1p32V_m55C.lib

# Each revision's signed-off layout, func constraints and sign-off run. The
# layouts and runs are named by absolute paths, so make takes them as plain
# files and never reruns a stage of the flow for them.
HANDOFF_LAYOUT_base  := $(abspath $(BUILD))/backend
HANDOFF_LAYOUT_eco   := $(abspath $(BUILD))/eco
HANDOFF_SIGNOFF_base := $(abspath $(SIGNOFF_DIR))
HANDOFF_SIGNOFF_eco  := $(abspath $(BUILD))/signoff/pfe_eco_c0
HANDOFF_FUNC_base    := constraints/pfe_func.sdc
HANDOFF_FUNC_eco     := constraints/pfe_eco_func.sdc
HANDOFF_SHIFT        := constraints/pfe_shift.sdc

HANDOFF_FILES = pfe.gds pfe.lef pfe.v pfe_pins.csv $(foreach mode,$(HANDOFF_MODES),pfe_$(mode).sdc) \
                $(foreach corner,$(HANDOFF_CORNERS),pfe_$(corner).lib pfe_$(corner).spef)

VIEW_CHECK = python3 scripts/check_views.py
SPARE_TABLE = python3 scripts/spare_table.py

.PHONY: handoff handoff-check handoff-check-fails spare-table-fails

# ---------------------------------------------------------------------------
# Views of one revision
# ---------------------------------------------------------------------------

# $(1) revision. Every file lands in $(HANDOFF_ROOT)/$(1).
define handoff_revision
.PHONY: handoff-$(1)

# The revision's sign-off run comes first, so that its absence is named.
handoff-$(1): $(HANDOFF_SIGNOFF_$(1))/layout/final.def $$(addprefix $(HANDOFF_ROOT)/$(1)/,$$(HANDOFF_FILES)) \
    $(HANDOFF_ROOT)/$(1)/check.txt $(HANDOFF_ROOT)/$(1)/pfe_spares.tsv

# Spare cells for metal-only changes
$(HANDOFF_ROOT)/$(1)/pfe_spares.tsv: $(HANDOFF_LAYOUT_$(1))/final.def scripts/spare_table.py
	@mkdir -p $$(@D)
	$(SPARE_TABLE) --def $$< --out $$@ $(HANDOFF_USED_$(1))

# The models are written without the input drivers, which would otherwise
# add their delay to every arc from a clock port.
$(HANDOFF_ROOT)/$(1)/model.sdc: $(HANDOFF_FUNC_$(1))
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
	@if grep -q 'set_driving_cell' $$@; then echo "$$@: driver left in"; exit 1; fi

# The sign-off run extracted the routed DEF; its SPEF is used only when
# that DEF matches the revision's own.
$(HANDOFF_ROOT)/$(1)/parasitics.matched: $(HANDOFF_LAYOUT_$(1))/final.def $(HANDOFF_SIGNOFF_$(1))/layout/final.def
	@mkdir -p $$(@D)
	cmp $$^
	sha256sum $$^ > $$@

$(HANDOFF_ROOT)/$(1)/pfe_%.spef: $(HANDOFF_ROOT)/$(1)/parasitics.matched
	cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$$(CORNER_NAME_$$*).spef $$@

# One session a corner for each model.
$(HANDOFF_ROOT)/$(1)/pfe_%.lib: $(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_ROOT)/$(1)/model.sdc \
    $(HANDOFF_ROOT)/$(1)/pfe_%.spef flow/handoff.tcl
	HANDOFF_TASK=model HANDOFF_CORNER=$$* HANDOFF_DB=$$< HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) \
	  HANDOFF_SPEF=$(HANDOFF_ROOT)/$(1)/pfe_$$*.spef SDC_FILE=$(HANDOFF_ROOT)/$(1)/model.sdc \
	  BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(FLOW_DIR) \
	  $(HANDOFF_TOOL) flow/handoff.tcl > $(HANDOFF_ROOT)/$(1)/model_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_ROOT)/$(1)/model_$$*.log; exit 1; }

# The block itself a corner a session, with the constraints that sign-off
# applied, which name the reference register of every budget: the mean
# clock arrival and each port's worst slack. It runs in sign-off's timer,
# since the router's own timer read one input's hold 5 ps off sign-off's.
$(HANDOFF_ROOT)/$(1)/arrival_%.tsv $(HANDOFF_ROOT)/$(1)/check/block_%.tsv: $(HANDOFF_LAYOUT_$(1))/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_$(1))/timing/func/$(CORNER_NAME_$(corner))/effective.sdc) \
    $(HANDOFF_ROOT)/$(1)/pfe_%.spef flow/handoff_block.tcl flow/handoff_ports.tcl
	@mkdir -p $(HANDOFF_ROOT)/$(1)/check
	HANDOFF_CORNER=$$* HANDOFF_LIBS="$$(HANDOFF_LIBS_$$*)" HANDOFF_NETLIST=$$< HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) \
	  HANDOFF_SPEF=$(HANDOFF_ROOT)/$(1)/pfe_$$*.spef HANDOFF_REPORT=$(HANDOFF_ROOT)/$(1)/check/block_$$*.tsv \
	  SDC_FILE=$(HANDOFF_SIGNOFF_$(1))/timing/func/$$(CORNER_NAME_$$*)/effective.sdc \
	  timeout 600 sta -no_splash -exit flow/handoff_block.tcl > $(HANDOFF_ROOT)/$(1)/block_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_ROOT)/$(1)/block_$$*.log; exit 1; }

# Abstract, netlist and pin table from one session.
$(HANDOFF_ROOT)/$(1)/pfe.lef $(HANDOFF_ROOT)/$(1)/pfe.v $(HANDOFF_ROOT)/$(1)/pfe_pins.csv &: \
    $(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_FUNC_$(1)) flow/handoff.tcl
	@mkdir -p $$(@D)
	HANDOFF_TASK=views HANDOFF_CORNER=slow HANDOFF_DB=$$< HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) \
	  SDC_FILE=$(HANDOFF_FUNC_$(1)) BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(FLOW_DIR) \
	  $(HANDOFF_TOOL) flow/handoff.tcl > $(HANDOFF_ROOT)/$(1)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_ROOT)/$(1)/views.log; exit 1; }

# One session a mode, after every corner's arrival is known.
MODE_SDC_$(1)_func  := $(HANDOFF_FUNC_$(1))
MODE_SDC_$(1)_shift := $(HANDOFF_SHIFT)

$(HANDOFF_ROOT)/$(1)/pfe_func.sdc $(HANDOFF_ROOT)/$(1)/pfe_shift.sdc: $(HANDOFF_ROOT)/$(1)/pfe_%.sdc: \
    $(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_FUNC_$(1)) $(HANDOFF_SHIFT) flow/handoff_sdc.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(1)/arrival_$(corner).tsv)
	HANDOFF_MODE=$$* HANDOFF_REVISION=$(1) HANDOFF_DB=$$< HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) \
	  SDC_FILE=$$(MODE_SDC_$(1)_$$*) BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(FLOW_DIR) \
	  $(HANDOFF_TOOL) flow/handoff_sdc.tcl > $(HANDOFF_ROOT)/$(1)/sdc_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_ROOT)/$(1)/sdc_$$*.log; exit 1; }

$(HANDOFF_ROOT)/$(1)/pfe.gds: $(HANDOFF_LAYOUT_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# ---------------------------------------------------------------------------
# Check of one revision
# ---------------------------------------------------------------------------

# Each corner's model timed alone in a wrapper with the func integration
# SDC, then held to the revision's own sign-off timing.
$(HANDOFF_ROOT)/$(1)/check/top_%.tsv: $(HANDOFF_ROOT)/$(1)/pfe_%.lib $(HANDOFF_ROOT)/$(1)/pfe.v \
    $(HANDOFF_ROOT)/$(1)/pfe_func.sdc flow/handoff_top.tcl flow/handoff_ports.tcl
	$$(call handoff_top,$(HANDOFF_ROOT)/$(1),$(HANDOFF_ROOT)/$(1)/check,$$*)

# The shift constraints read in the same wrapper, which stops on a warning.
$(HANDOFF_ROOT)/$(1)/check/shift_read.log: $(HANDOFF_ROOT)/$(1)/pfe_slow.lib $(HANDOFF_ROOT)/$(1)/pfe.v \
    $(HANDOFF_ROOT)/$(1)/pfe_shift.sdc flow/handoff_top.tcl
	@mkdir -p $$(@D)
	VIEW_CORNER=slow VIEW_MODEL=$(HANDOFF_ROOT)/$(1)/pfe_slow.lib VIEW_NETLIST=$(HANDOFF_ROOT)/$(1)/pfe.v \
	  VIEW_SDC=$(HANDOFF_ROOT)/$(1)/pfe_shift.sdc VIEW_CELLS=$(KIT_FLOW)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  VIEW_WORK=$$(@D) VIEW_REPORT= timeout 600 sta -no_splash -exit flow/handoff_top.tcl > $$@ 2>&1 \
	  || { tail -20 $$@; exit 1; }

$(HANDOFF_ROOT)/$(1)/check.txt: $(HANDOFF_ROOT)/$(1)/check/shift_read.log \
    $(HANDOFF_ROOT)/$(1)/pfe.lef $(HANDOFF_ROOT)/$(1)/pfe_pins.csv scripts/check_views.py \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(1)/check/top_$(corner).tsv \
      $(HANDOFF_ROOT)/$(1)/check/block_$(corner).tsv $(HANDOFF_SIGNOFF_$(1))/timing/func/$(CORNER_NAME_$(corner))/sta.tsv)
	$(VIEW_CHECK) --revision $(1) --views $(HANDOFF_ROOT)/$(1) --top $(HANDOFF_ROOT)/$(1)/check \
	  --signoff $(HANDOFF_SIGNOFF_$(1)) | tee $$@
endef

# $(1) views, $(2) report folder, $(3) corner: a timing session on the
# model of the corner, with the cells of that corner for the drivers.
define handoff_top
	@mkdir -p $(2)
	VIEW_CORNER=$(3) VIEW_MODEL=$(1)/pfe_$(3).lib VIEW_NETLIST=$(1)/pfe.v VIEW_SDC=$(1)/pfe_func.sdc \
	  VIEW_CELLS=$(KIT_FLOW)/lib/sg13g2_stdcell_$(CORNER_NAME_$(3)).lib VIEW_WORK=$(2) VIEW_REPORT=$(2)/top_$(3).tsv \
	  timeout 600 sta -no_splash -exit flow/handoff_top.tcl > $(2)/top_$(3).log 2>&1 \
	  || { tail -20 $(2)/top_$(3).log; exit 1; }
endef

$(foreach revision,base eco,$(eval $(call handoff_revision,$(revision))))

handoff: handoff-check handoff-check-fails spare-table-fails

handoff-check: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

# ---------------------------------------------------------------------------
# Check on damaged views
# ---------------------------------------------------------------------------

# A copy of the base views with the faults of the test case: the fast
# model carries the slow corner's delays under the fast corner's name, the
# LEF draws on TopMetal2 and misses a pin, the pin table misses a row, one
# wrapper report misses a port and holds a line of no known form, and the
# typical corner's report is missing. It passes only when the check fails
# and names every fault.
HANDOFF_BAD := $(HANDOFF_ROOT)/bad_case
HANDOFF_OK  := $(HANDOFF_ROOT)/base

handoff-check-fails: handoff-base
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/check
	cp $(HANDOFF_OK)/pfe.v $(HANDOFF_OK)/pfe_func.sdc $(HANDOFF_OK)/pfe_slow.lib $(HANDOFF_OK)/pfe_typ.lib \
	  $(HANDOFF_OK)/arrival_*.tsv $(HANDOFF_BAD)/
	cp $(HANDOFF_OK)/check/block_*.tsv $(HANDOFF_BAD)/check/
	sed -f tests/cases/views_faults.lib.sed $(HANDOFF_OK)/pfe_slow.lib > $(HANDOFF_BAD)/pfe_fast.lib
	sed -f tests/cases/views_faults.lef.sed $(HANDOFF_OK)/pfe.lef > $(HANDOFF_BAD)/pfe.lef
	sed -f tests/cases/views_faults.pins.sed $(HANDOFF_OK)/pfe_pins.csv > $(HANDOFF_BAD)/pfe_pins.csv
	$(call handoff_top,$(HANDOFF_BAD),$(HANDOFF_BAD)/check,slow)
	$(call handoff_top,$(HANDOFF_BAD),$(HANDOFF_BAD)/check,fast)
	sed -i -f tests/cases/views_faults.report.sed $(HANDOFF_BAD)/check/top_slow.tsv
	@if $(VIEW_CHECK) --revision base --views $(HANDOFF_BAD) --top $(HANDOFF_BAD)/check \
	     --signoff $(HANDOFF_SIGNOFF_base) > $(HANDOFF_BAD)/check.txt 2>&1; then \
	  cat $(HANDOFF_BAD)/check.txt; echo "$@: the check passed views with faults"; exit 1; fi
	@missing=0; while read -r expected; do \
	  if [[ -n "$$expected" && "$$expected" != \#* ]]; then \
	    grep -qF -- "$$expected" $(HANDOFF_BAD)/check.txt || { echo "not reported: $$expected"; missing=1; }; \
	  fi; done < tests/cases/views_faults.expected; \
	grep '^FAULT\|^check_views' $(HANDOFF_BAD)/check.txt; exit $$missing

# ---------------------------------------------------------------------------
# Spare table fault case
# ---------------------------------------------------------------------------

# A spare left free to move and a tie net without its tie cell, in a copy
# of the base layout. Passes only when the table fails on both.
SPARE_TABLE_BAD := $(HANDOFF_ROOT)/spare_table_fails

spare-table-fails: $(HANDOFF_LAYOUT_base)/final.def
	@mkdir -p $(SPARE_TABLE_BAD)
	sed -f tests/cases/spare_table_faults.sed $< > $(SPARE_TABLE_BAD)/final.def
	@if $(SPARE_TABLE) --def $(SPARE_TABLE_BAD)/final.def --out $(SPARE_TABLE_BAD)/spares.tsv \
	     > $(SPARE_TABLE_BAD)/check.txt 2>&1; then \
	  echo "$@: the table passed a layout with faults"; exit 1; fi
	@missing=0; while read -r expected; do \
	  case "$$expected" in ''|'#'*) continue ;; esac; \
	  grep -qF -- "$$expected" $(SPARE_TABLE_BAD)/check.txt || { echo "not reported: $$expected"; missing=1; }; \
	done < tests/cases/spare_table_faults.expected; \
	grep -c '^FAULT' $(SPARE_TABLE_BAD)/check.txt; exit $$missing
