# ===========================================================================
# own_checks.mk  Scan shift, four-state and register value checks of pfe
# ===========================================================================

BUILD          ?= build
FLOW_DIR       ?= $(BUILD)/flow
SYNTH_DIR      ?= $(BUILD)/synth
KIT            ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINE_BUFFER_MASTER?= RM_IHPSG13_1P_256x64_c2_bm_bist
FIFO_MASTER    ?= RM_IHPSG13_2P_256x32_c2_bm_bist
DESIGN_JSON    ?= design_c0.json
RTL_FILES      ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    $(DESIGN_JSON) 2>/dev/null)

OWN_CHECKS_DIR := $(BUILD)/own_checks

KIT_CELL_PRIMITIVES := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_CELL_MODELS     := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS     := $(KIT)/sg13g2_sram/verilog/$(LINE_BUFFER_MASTER).v \
                       $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(KIT)/sg13g2_sram/verilog/$(FIFO_MASTER).v \
                       $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

include tools/own_checks_tools.mk

.PHONY: scan-shift scan-shift-fails scan-shift-routed scan-shift-spare-fails xcheck xcheck-fails xcheck-netlist

# $(1) verdict word, $(2) command, $(3) log. Passes on exit 0 with the
# bench's PASS line; a crash, time-out or missing line fails.
define expect_pass
	@start=$$(date +%s); status=0; $(2) > $(3) 2>&1 || status=$$?; \
	grep -E '^[a-z_]+: |^$(1) ' $(3) | tail -n 30; \
	echo "$@: $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -qx '$(1) PASS' $(3); then echo "$@: FAILED, see $(3)"; exit 1; fi
endef

# $(1) verdict word, $(2) command, $(3) log. Passes only on a non-zero exit
# with the bench's FAIL line, so a crash or time-out does not count.
define expect_fail
	@start=$$(date +%s); status=0; $(2) > $(3) 2>&1 || status=$$?; \
	grep -v '^ *$$' $(3) | tail -n 8; \
	echo "$@: $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 0 ] || ! grep -qx '$(1) FAIL' $(3); then echo "$@: the bad case was not caught"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# The netlist and the chain table are copied first, so that a flow run
# beside this one cannot change them in the middle.
SCAN_SHIFT_DB       ?= $(FLOW_DIR)/place_detail.odb
SCAN_SHIFT_NETLIST  ?= $(FLOW_DIR)/pfe.v
SCAN_SHIFT_CHAINS   ?= $(FLOW_DIR)/scan_chains.tsv
SCAN_SHIFT_DIR      := $(OWN_CHECKS_DIR)/scan_shift
SCAN_SHIFT_BAD_DIR  := $(OWN_CHECKS_DIR)/scan_shift_fails

# The routed netlist, with its clock trees and hold buffers
ROUTED_DB           ?= $(BUILD)/backend/final.odb
ROUTED_NETLIST      ?= $(BUILD)/backend/final.v

# $(1) folder, $(2) netlist in it
SCAN_SHIFT_PREPARE = python3 scripts/scan_shift.py prepare --netlist $(2) --chains $(1)/scan_chains.tsv \
                     --settings flow/settings.tcl --cells $(KIT_CELL_MODELS) --out $(1)

# $(1) folder, $(2) netlist
define scan_shift_run
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2) $(1)/pfe.v
	cp $(SCAN_SHIFT_CHAINS) $(1)/scan_chains.tsv
	$(call SCAN_SHIFT_PREPARE,$(1),$(1)/pfe.v)
	$(call expect_pass,SCAN SHIFT,$(call SCAN_SHIFT_SIMULATION,$(1),$(1)/pfe.v),$(1)/shift.log)
endef

scan-shift: $(SCAN_SHIFT_DB)
	$(call scan_shift_run,$(SCAN_SHIFT_DIR),$(SCAN_SHIFT_NETLIST))

scan-shift-routed: $(ROUTED_DB)
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)_routed,$(ROUTED_NETLIST))

# Chains 0 and 1 trade their scan inputs in a copy of the netlist. The
# check must fail on exactly those two chains.
SCAN_SHIFT_BAD_RUN = $(call SCAN_SHIFT_SIMULATION,$(SCAN_SHIFT_BAD_DIR),$(SCAN_SHIFT_BAD_DIR)/pfe.v)

scan-shift-fails: $(SCAN_SHIFT_DB)
	rm -rf $(SCAN_SHIFT_BAD_DIR)
	mkdir -p $(SCAN_SHIFT_BAD_DIR)
	python3 scripts/scan_shift.py break --netlist $(SCAN_SHIFT_NETLIST) --swap 0 1 --out $(SCAN_SHIFT_BAD_DIR)/pfe.v
	cp $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_BAD_DIR)/scan_chains.tsv
	$(call SCAN_SHIFT_PREPARE,$(SCAN_SHIFT_BAD_DIR),$(SCAN_SHIFT_BAD_DIR)/pfe.v)
	$(call expect_fail,SCAN SHIFT,$(SCAN_SHIFT_BAD_RUN),$(SCAN_SHIFT_BAD_DIR)/shift.log)
	@awk '/^scan_shift: +[0-9]+ +[a-z_]+ +[0-9]+/ { chains++; if (($$2 <= 1) != ($$7 > 0)) wrong++ } \
	      END { if (chains == 0 || wrong) { print "scan-shift-fails: mismatches not on chains 0 and 1 alone"; exit 1 } \
	            print "scan-shift-fails: mismatches on chains 0 and 1 alone, of " chains }' $(SCAN_SHIFT_BAD_DIR)/shift.log

# A spare register whose scan enable leaves its tie cell, in a copy of the
# routed netlist, must be reported as a scan flop in no chain.
SCAN_SPARE_BAD_DIR = $(OWN_CHECKS_DIR)/scan_spare_fails

scan-shift-spare-fails: $(ROUTED_DB)
	rm -rf $(SCAN_SPARE_BAD_DIR)
	mkdir -p $(SCAN_SPARE_BAD_DIR)
	sed -f tests/cases/scan_spare_faults.sed $(ROUTED_NETLIST) > $(SCAN_SPARE_BAD_DIR)/pfe.v
	cp $(SCAN_SHIFT_CHAINS) $(SCAN_SPARE_BAD_DIR)/scan_chains.tsv
	@if $(call SCAN_SHIFT_PREPARE,$(SCAN_SPARE_BAD_DIR),$(SCAN_SPARE_BAD_DIR)/pfe.v) > $(SCAN_SPARE_BAD_DIR)/prepare.log 2>&1; then \
	  echo "$@: a spare register with a live scan enable was let off"; exit 1; fi
	grep "1 scan flops in no chain, such as \['spare_00_sdfrbpq_0'\]" $(SCAN_SPARE_BAD_DIR)/prepare.log

# ---------------------------------------------------------------------------
# Four-state check
# ---------------------------------------------------------------------------

XCHECK_DIR       := $(OWN_CHECKS_DIR)/xcheck
XCHECK_BAD_DIR   := $(OWN_CHECKS_DIR)/xcheck_fails
XCHECK_SEEDS     ?= 1 2 3
# D1 keeps D0's geometry.
XCHECK_GEOMETRY  := scripts/xcheck_geometry_$(subst d1,d0,$(PART)).sv

# Each seed draws other reset offsets and traffic.
XCHECK_RUNS      := $(addprefix xcheck-seed-,$(XCHECK_SEEDS))

.PHONY: $(XCHECK_RUNS)

xcheck: $(XCHECK_RUNS)

$(XCHECK_RUNS): xcheck-seed-%: $(RTL_FILES) scripts/xcheck.sv $(XCHECK_GEOMETRY)
	@test -n "$(RTL_FILES)" || { echo "$@: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@rm -f $(XCHECK_DIR)/seed_$*.log
	$(call expect_pass,XCHECK,$(call XCHECK_SIMULATION,$(RTL_FILES),$*),$(XCHECK_DIR)/seed_$*.log)

# The read response stage of the AXI slave loses the reset of read_second
# in a copy of the RTL, which leaves axi_rvalid unknown after reset.
XCHECK_BAD_FILE  := rtl/axil_regs.sv
XCHECK_BAD_EDIT  := /^ *read_second <= 1'b0;$$/d
XCHECK_BAD_RTL   := $(patsubst $(XCHECK_BAD_FILE),$(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE),$(RTL_FILES))

xcheck-fails: $(RTL_FILES) scripts/xcheck.sv $(XCHECK_GEOMETRY)
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)/rtl
	sed "$(XCHECK_BAD_EDIT)" $(XCHECK_BAD_FILE) > $(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE)
	@removed=$$(diff $(XCHECK_BAD_FILE) $(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE) | grep -c '^<'); \
	if [ $$removed -ne 1 ]; then echo "xcheck-fails: the edit removed $$removed lines, not one"; exit 1; fi
	$(call expect_fail,XCHECK,$(call XCHECK_SIMULATION,$(XCHECK_BAD_RTL),1),$(XCHECK_BAD_DIR)/seed_1.log)
	@grep -q '^xcheck: .* axi_rvalid is x' $(XCHECK_BAD_DIR)/seed_1.log || \
	  { echo "xcheck-fails: axi_rvalid was not reported unknown"; exit 1; }

# The same check on the synthesized netlist, whose gates pass on unknowns
# that an if statement of the RTL resolves.
xcheck-netlist: $(SYNTH_DIR)/pfe.v scripts/xcheck.sv $(XCHECK_GEOMETRY)
	rm -rf $(XCHECK_DIR)_netlist
	mkdir -p $(XCHECK_DIR)_netlist
	cp $(SYNTH_DIR)/pfe.v $(XCHECK_DIR)_netlist/pfe.v
	$(call expect_pass,XCHECK,$(call XCHECK_SIMULATION,$(XCHECK_DIR)_netlist/pfe.v,1),$(XCHECK_DIR)_netlist/seed_1.log)

# The same check on the routed netlists of both floorplans, with the clock
# trees, repair, tie and spare cells that the layout added.
.PHONY: xcheck-routed xcheck-eco

xcheck-routed: $(ROUTED_DB) scripts/xcheck.sv $(XCHECK_GEOMETRY)
	rm -rf $(XCHECK_DIR)_routed
	mkdir -p $(XCHECK_DIR)_routed
	cp $(ROUTED_NETLIST) $(XCHECK_DIR)_routed/pfe.v
	$(call expect_pass,XCHECK,$(call XCHECK_SIMULATION,$(XCHECK_DIR)_routed/pfe.v,1),$(XCHECK_DIR)_routed/seed_1.log)

xcheck-eco: $(BUILD)/eco/final.odb scripts/xcheck.sv $(XCHECK_GEOMETRY)
	rm -rf $(XCHECK_DIR)_eco
	mkdir -p $(XCHECK_DIR)_eco
	cp $(BUILD)/eco/final.v $(XCHECK_DIR)_eco/pfe.v
	$(call expect_pass,XCHECK,$(call XCHECK_SIMULATION,$(XCHECK_DIR)_eco/pfe.v,1),$(XCHECK_DIR)_eco/seed_1.log)

# ---------------------------------------------------------------------------
# ID and CONFIG after each reset
# ---------------------------------------------------------------------------

REGISTER_VALUES_DIR      := $(OWN_CHECKS_DIR)/register_values
REGISTER_VALUES_BAD_DIR  := $(OWN_CHECKS_DIR)/register_values_fails
REGISTER_VALUES_TABLE    := tests/cases/register_values.tsv
REGISTER_VALUES_FAULT    ?= tests/cases/register_values_fault.sed
REGISTER_VALUES_PART     := rtl/pfe_part_$(PART).sv
REGISTER_VALUES_BAD_RTL  := $(patsubst $(REGISTER_VALUES_PART),$(REGISTER_VALUES_BAD_DIR)/$(REGISTER_VALUES_PART),$(RTL_FILES))
REGISTER_VALUES_SEED     ?= 1
REGISTER_VALUES_SECONDS  ?= 300

.PHONY: register-values register-values-fails

register-values register-values-fails: OWN_CHECK_SECONDS = $(REGISTER_VALUES_SECONDS)

# Writes the part's row of the table as plusargs into $(1). Every line but
# the comments and the column names must parse, and the part must have
# exactly one row.
define register_values_arguments
	@mkdir -p $(dir $(1))
	@awk -F '\t' -v part=$(PART) ' \
	  /^#/ || (NR <= 2 && $$0 == "part\tid\tconfig") { next } \
	  NF != 3 || $$2 !~ /^0x[0-9A-F]{4}_[0-9A-F]{4}$$/ || $$3 !~ /^0x[0-9A-F]{4}_[0-9A-F]{4}$$/ { \
	    print "line " NR " does not parse: " $$0; bad = 1; next } \
	  $$1 == part { rows++; id = $$2; config = $$3 } \
	  END { \
	    if (bad) exit 1; \
	    if (rows != 1) { print rows + 0 " rows for part " part; exit 1 } \
	    gsub(/0x|_/, "", id); gsub(/0x|_/, "", config); \
	    print "+part=" part " +id=" id " +config=" config }' $(REGISTER_VALUES_TABLE) > $(1) || \
	  { echo "$@: $(REGISTER_VALUES_TABLE): $$(cat $(1))"; exit 1; }
endef

register-values: $(RTL_FILES) scripts/register_values.sv $(REGISTER_VALUES_TABLE)
	@test -n "$(RTL_FILES)" || { echo "$@: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call register_values_arguments,$(REGISTER_VALUES_DIR)/plusargs)
	$(call expect_pass,REGISTER VALUES,$(call REGISTER_VALUES_SIMULATION,$(RTL_FILES),$(REGISTER_VALUES_SEED),$$(cat $(REGISTER_VALUES_DIR)/plusargs)),$(REGISTER_VALUES_DIR)/seed_$(REGISTER_VALUES_SEED).log)

# SEED_ENTRIES changed in a copy of the part file. The run passes only when
# every CONFIG read fails and every ID read passes, so a crash or time-out
# does not count.
register-values-fails: $(RTL_FILES) scripts/register_values.sv $(REGISTER_VALUES_TABLE) $(REGISTER_VALUES_FAULT)
	@case " $(RTL_FILES) " in *" $(REGISTER_VALUES_PART) "*) ;; \
	  *) echo "$@: $(REGISTER_VALUES_PART) is not in $(DESIGN_JSON)"; exit 1 ;; esac
	rm -rf $(REGISTER_VALUES_BAD_DIR)
	mkdir -p $(REGISTER_VALUES_BAD_DIR)/rtl
	sed -f $(REGISTER_VALUES_FAULT) $(REGISTER_VALUES_PART) > $(REGISTER_VALUES_BAD_DIR)/$(REGISTER_VALUES_PART)
	@changes=$$(diff $(REGISTER_VALUES_PART) $(REGISTER_VALUES_BAD_DIR)/$(REGISTER_VALUES_PART) | grep -c '^[<>]'); \
	if [ $$changes -ne 2 ]; then echo "$@: the edit changed $$changes lines, not exactly one"; exit 1; fi
	$(call register_values_arguments,$(REGISTER_VALUES_BAD_DIR)/plusargs)
	$(call expect_fail,REGISTER VALUES,$(call REGISTER_VALUES_SIMULATION,$(REGISTER_VALUES_BAD_RTL),$(REGISTER_VALUES_SEED),$$(cat $(REGISTER_VALUES_BAD_DIR)/plusargs)),$(REGISTER_VALUES_BAD_DIR)/seed_$(REGISTER_VALUES_SEED).log)
	@awk '/^register_values: after .*, CONFIG read .* FAIL$$/ { config_fail++ } \
	      /^register_values: after .*, ID read .* PASS$$/ { id_pass++ } \
	      /^register_values: after .*, (ID|CONFIG) read / { reads++ } \
	      END { if (reads != 8 || config_fail != 4 || id_pass != 4) { \
	              print "$@: " config_fail + 0 " of 4 CONFIG reads failed, " id_pass + 0 " of 4 ID reads passed, of " \
	                    reads + 0 " reads"; exit 1 } \
	            print "$@: every CONFIG read failed and every ID read passed" }' $(REGISTER_VALUES_BAD_DIR)/seed_$(REGISTER_VALUES_SEED).log

# ---------------------------------------------------------------------------
# Top-level bench in the four-state simulator
# ---------------------------------------------------------------------------

# The bench's runs, as design.json lists them for sign-off's two-state run
BENCH_FILES     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
                     $(DESIGN_JSON) 2>/dev/null)
BENCH_RUNS      := $(shell python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in \
                     json.load(open(sys.argv[1]))["bench"]["plusargs"] if arg.startswith("+test=")))' $(DESIGN_JSON) 2>/dev/null)
BENCH_FOUR_DIR  := $(OWN_CHECKS_DIR)/bench_four_state

.PHONY: bench-four-state $(addprefix bench-four-state-,$(BENCH_RUNS))

bench-four-state: $(addprefix bench-four-state-,$(BENCH_RUNS))

$(addprefix bench-four-state-,$(BENCH_RUNS)): bench-four-state-%: $(RTL_FILES) $(BENCH_FILES)
	@test -n "$(BENCH_RUNS)" || { echo "$@: no bench runs in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(BENCH_FOUR_DIR)
	$(call expect_pass,BENCH,$(call BENCH_FOUR_STATE_SIMULATION,$(RTL_FILES) $(BENCH_FILES),$*),$(BENCH_FOUR_DIR)/$*.log)
