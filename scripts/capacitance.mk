# ===========================================================================
# capacitance.mk  Supply capacitance of decap and logic cells
# ===========================================================================

BUILD             ?= build
PDK_ROOT          ?= /opt/pdk
CAPACITANCE_DEF   ?= $(BUILD)/backend/final.def

CAPACITANCE_DIR       := $(BUILD)/capacitance
CAPACITANCE_BAD_DIR   := $(BUILD)/capacitance_fails
CAPACITANCE_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CAPACITANCE_NETLIST   := $(CAPACITANCE_CELLS)/spice/sg13g2_stdcell.spice
CAPACITANCE_SPICE     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice

# $(1) layout, $(2) cell netlist, $(3) output folder
CAPACITANCE_RUN = python3 scripts/supply_capacitance.py --def $(1) --netlist $(2) --out $(3) \
                  --lef $(CAPACITANCE_CELLS)/lef/sg13g2_stdcell.lef \
                  --models $(CAPACITANCE_SPICE)/models --osdi $(CAPACITANCE_SPICE)/osdi \
                  --liberty $(CAPACITANCE_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: supply-capacitance supply-capacitance-fails

# ---------------------------------------------------------------------------
# Supply capacitance
# ---------------------------------------------------------------------------

# The layout is copied first, so that a flow run beside this one cannot
# change it in the middle.
supply-capacitance: $(CAPACITANCE_DEF)
	rm -rf $(CAPACITANCE_DIR)
	mkdir -p $(CAPACITANCE_DIR)
	cp $(CAPACITANCE_DEF) $(CAPACITANCE_DIR)/final.def
	$(call CAPACITANCE_RUN,$(CAPACITANCE_DIR)/final.def,$(CAPACITANCE_NETLIST),$(CAPACITANCE_DIR)/decks) \
	  --table $(CAPACITANCE_DIR)/table.txt

# ---------------------------------------------------------------------------
# Fault case
# ---------------------------------------------------------------------------

# The faults go into copies of the layout and of the kit's cell netlist.
# Passes only on a non-zero exit that names every expected fault.
supply-capacitance-fails: $(CAPACITANCE_DEF)
	rm -rf $(CAPACITANCE_BAD_DIR)
	mkdir -p $(CAPACITANCE_BAD_DIR)
	sed -f tests/cases/capacitance_faults.def.sed $(CAPACITANCE_DEF) > $(CAPACITANCE_BAD_DIR)/final.def
	sed -f tests/cases/capacitance_faults.spice.sed $(CAPACITANCE_NETLIST) > $(CAPACITANCE_BAD_DIR)/cells.spice
	@if $(call CAPACITANCE_RUN,$(CAPACITANCE_BAD_DIR)/final.def,$(CAPACITANCE_BAD_DIR)/cells.spice,$(CAPACITANCE_BAD_DIR)/decks) \
	     > $(CAPACITANCE_BAD_DIR)/check.txt 2>&1; then \
	  echo "$@: the check passed a netlist and layout with faults"; exit 1; fi
	@missing=0; while read -r expected; do \
	  case "$$expected" in ''|'#'*) continue ;; esac; \
	  grep -qF -- "$$expected" $(CAPACITANCE_BAD_DIR)/check.txt || { echo "not reported: $$expected"; missing=1; }; \
	done < tests/cases/capacitance_faults.expected; \
	grep '^FAULT\|: [0-9]* faults$$' $(CAPACITANCE_BAD_DIR)/check.txt; exit $$missing
