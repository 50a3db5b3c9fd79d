# ===========================================================================
# fifo_reset.mk  Peak FIFO reset handshake test
# ===========================================================================

BUILD               ?= build
PDK_ROOT            ?= /opt/pdk
KIT                 ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

ifndef FIFO_RESET_SIMULATION
include tools/own_checks_tools.mk
endif

FIFO_RESET_DIR          := $(BUILD)/own_checks/fifo_reset
FIFO_RESET_SECONDS      ?= 120

KIT_CELL_PRIMITIVES     ?= $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_CELL_MODELS         ?= $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
FIFO_RESET_SRAM_MODELS  := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

FIFO_RESET_RTL          := rtl/pfe_part_c0.sv rtl/pfe_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv \
                           rtl/reset_sync.sv rtl/sram_2p_256x32.sv rtl/peak_fifo.sv
FIFO_RESET_BENCH        := tb/peak_fifo_reset_tb.sv
FIFO_RESET_METASTABLE   := $(patsubst rtl/synchronizer.sv,tb/synchronizer_metastable.sv,$(FIFO_RESET_RTL))

# Phases of rd_clk against clk in each sweep, and resets at random times
# after them. The random start runs in two states, at a lower pace.
FIFO_RESET_PLUSARGS     := +phases=16 +random_resets=500
FIFO_RESET_WINDOW       := +sync_window_ps=1000
FIFO_RESET_RANDOM_ARGS  := +phases=8 +random_resets=300

FIFO_RESET_FAULTS       := settle retire

# clk periods in ps: C0's first, then B0's. The fault cases run at C0's.
FIFO_RESET_PERIODS      := 5714 7143
FIFO_RESET_PERIOD       := $(firstword $(FIFO_RESET_PERIODS))

FIFO_RESET_RUNS         := $(foreach run,four-state metastable random-start, \
                             $(addprefix fifo-reset-$(run)-,$(FIFO_RESET_PERIODS)))

.PHONY: fifo-reset fifo-reset-four-state fifo-reset-metastable fifo-reset-random-start fifo-reset-fails \
        $(FIFO_RESET_RUNS) $(addprefix fifo-reset-fails-,$(FIFO_RESET_FAULTS))

fifo-reset fifo-reset-four-state fifo-reset-metastable fifo-reset-random-start fifo-reset-fails $(FIFO_RESET_RUNS) \
$(addprefix fifo-reset-fails-,$(FIFO_RESET_FAULTS)): OWN_CHECK_SECONDS = $(FIFO_RESET_SECONDS)

# $(1) command, $(2) log. Passes on exit 0 with the bench's PASS line; a
# crash, time-out or missing line fails.
define fifo_reset_expect_pass
	@mkdir -p $(FIFO_RESET_DIR)
	@start=$$(date +%s); status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^fifo_reset: |^FAULT |^FIFO RESET ' $(2) | grep -v ' ns: write to pk_valid ' | tail -n 30; \
	echo "$@: $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -qx 'FIFO RESET PASS' $(2); then echo "$@: FAILED, see $(2)"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

fifo-reset: fifo-reset-four-state fifo-reset-metastable fifo-reset-random-start

fifo-reset-four-state: $(addprefix fifo-reset-four-state-,$(FIFO_RESET_PERIODS))
fifo-reset-metastable: $(addprefix fifo-reset-metastable-,$(FIFO_RESET_PERIODS))
fifo-reset-random-start: $(addprefix fifo-reset-random-start-,$(FIFO_RESET_PERIODS))

# unknown start, the RTL's synchronizers
$(addprefix fifo-reset-four-state-,$(FIFO_RESET_PERIODS)): fifo-reset-four-state-%: $(FIFO_RESET_RTL) $(FIFO_RESET_BENCH)
	$(call fifo_reset_expect_pass,$(call FIFO_RESET_SIMULATION,$(FIFO_RESET_RTL) $(FIFO_RESET_BENCH),1,$(FIFO_RESET_PLUSARGS) +clk_period_ps=$*),$(FIFO_RESET_DIR)/four_state_$*.log)

# unknown start, synchronizers that settle either way near an edge
$(addprefix fifo-reset-metastable-,$(FIFO_RESET_PERIODS)): fifo-reset-metastable-%: $(FIFO_RESET_METASTABLE) $(FIFO_RESET_BENCH)
	$(call fifo_reset_expect_pass,$(call FIFO_RESET_SIMULATION,$(FIFO_RESET_METASTABLE) $(FIFO_RESET_BENCH),2,$(FIFO_RESET_PLUSARGS) $(FIFO_RESET_WINDOW) +clk_period_ps=$*),$(FIFO_RESET_DIR)/metastable_$*.log)

# random start of the FIFO's registers and memories
$(addprefix fifo-reset-random-start-,$(FIFO_RESET_PERIODS)): fifo-reset-random-start-%: $(FIFO_RESET_RTL) $(FIFO_RESET_BENCH)
	$(call fifo_reset_expect_pass,$(call FIFO_RESET_SIMULATION,$(FIFO_RESET_RTL) $(FIFO_RESET_BENCH),3,$(call FIFO_RESET_RANDOM_START,3) $(FIFO_RESET_RANDOM_ARGS) +clk_period_ps=$*),$(FIFO_RESET_DIR)/random_start_$*.log)

# ---------------------------------------------------------------------------
# Fault cases
# ---------------------------------------------------------------------------

# Each case edits exactly one line of a copy of the FIFO with
# tests/cases/fifo_reset_NAME.sed. The test must exit non-zero with its
# FAIL line and report every fault named in fifo_reset_NAME.expected.
fifo-reset-fails: $(addprefix fifo-reset-fails-,$(FIFO_RESET_FAULTS))

$(addprefix fifo-reset-fails-,$(FIFO_RESET_FAULTS)): fifo-reset-fails-%: $(FIFO_RESET_RTL) $(FIFO_RESET_BENCH) \
                                                     tests/cases/fifo_reset_%.sed tests/cases/fifo_reset_%.expected
	@rm -rf $(FIFO_RESET_DIR)/fails_$*
	@mkdir -p $(FIFO_RESET_DIR)/fails_$*
	sed -f tests/cases/fifo_reset_$*.sed rtl/peak_fifo.sv > $(FIFO_RESET_DIR)/fails_$*/peak_fifo.sv
	@changed=$$(diff rtl/peak_fifo.sv $(FIFO_RESET_DIR)/fails_$*/peak_fifo.sv | grep -c '^<'); \
	if [ $$changed -ne 1 ]; then echo "$@: the edit changed $$changed lines, not one"; exit 1; fi
	@log=$(FIFO_RESET_DIR)/fails_$*/test.log; start=$$(date +%s); status=0; \
	$(call FIFO_RESET_SIMULATION,$(patsubst rtl/peak_fifo.sv,$(FIFO_RESET_DIR)/fails_$*/peak_fifo.sv,$(FIFO_RESET_RTL)) \
	  $(FIFO_RESET_BENCH),1,$(FIFO_RESET_PLUSARGS) +clk_period_ps=$(FIFO_RESET_PERIOD)) > $$log 2>&1 || status=$$?; \
	grep -E '^FAULT |^FIFO RESET |^fifo_reset: [0-9]+ faults' $$log | head -n 12; \
	echo "$@: $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 0 ] || ! grep -qx 'FIFO RESET FAIL' $$log; then echo "$@: the fault was not caught"; exit 1; fi; \
	missing=0; while read -r expected; do \
	  case "$$expected" in ''|'#'*) continue ;; esac; \
	  grep -q "^FAULT $$expected: " $$log || { echo "not reported: $$expected"; missing=1; }; \
	done < tests/cases/fifo_reset_$*.expected; \
	if [ $$missing -ne 0 ]; then echo "$@: FAILED, see $$log"; exit 1; fi; \
	echo "$@: every expected fault reported"
