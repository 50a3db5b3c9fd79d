# ===========================================================================
# line_buffer_read.mk  Proof of the line buffers' two-cycle read
# ===========================================================================

BUILD                   ?= build
PDK_ROOT                ?= /opt/pdk
KIT                     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

ifndef LINE_BUFFER_READ_PROOF
include tools/own_checks_tools.mk
endif

# PART=d0 or d1 proves a wide-row part with its own part file, which holds its
# package and line memory.
PART                    ?= c0

LINE_BUFFER_READ_MEMORY_c0 := 256x64
LINE_BUFFER_READ_MEMORY_d0 := 512x64
LINE_BUFFER_READ_MEMORY_d1 := 512x64

LINE_BUFFER_READ_MEMORY := $(LINE_BUFFER_READ_MEMORY_$(PART))
ifeq ($(LINE_BUFFER_READ_MEMORY),)
$(error PART is $(PART), not c0, d0 or d1)
endif

LINE_BUFFER_READ_PART_FILE    := rtl/pfe_part_$(PART).sv
LINE_BUFFER_READ_MEMORY_MACRO := RM_IHPSG13_1P_$(LINE_BUFFER_READ_MEMORY)_c2_bm_bist

LINE_BUFFER_READ_DIR    := $(BUILD)/own_checks/line_buffer_read$(if $(filter-out c0,$(PART)),_$(PART))
LINE_BUFFER_READ_INPUTS := $(LINE_BUFFER_READ_PART_FILE) rtl/pfe_pkg.sv rtl/clock_gate.sv rtl/pixel_input.sv \
                           rtl/line_buffer.sv tb/line_buffer_read_formal.sv tools/line_buffer_read.sby
LINE_BUFFER_READ_TASKS  := multicycle first_read read_gap
LINE_BUFFER_READ_FAULTS := second_beat unread every_beat

.PHONY: line-buffer-read line-buffer-read-fails $(addprefix line-buffer-read-fails-,$(LINE_BUFFER_READ_FAULTS))

# $(1) folder, $(2) line buffer RTL. Runs every task and writes their
# results to $(1)/result.txt and the proof's exit status to $(1)/exit.txt.
define line_buffer_read_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(call LINE_BUFFER_READ_JOB,$(1)/proof.sby,$(2))
	@start=$$(date +%s); status=0; \
	$(call LINE_BUFFER_READ_PROOF,$(1)/proof.sby,$(1)/proof) > $(1)/proof.log 2>&1 || status=$$?; \
	echo $$status > $(1)/exit.txt; \
	$(foreach task,$(LINE_BUFFER_READ_TASKS),$(call LINE_BUFFER_READ_RESULT,$(1)/proof_$(task),$(task)) >> $(1)/result.txt;) \
	cat $(1)/result.txt; \
	echo "$@: $$(( $$(date +%s) - start )) s, exit $$status"
endef

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

line-buffer-read: $(LINE_BUFFER_READ_INPUTS)
	$(call line_buffer_read_run,$(LINE_BUFFER_READ_DIR),rtl/line_buffer.sv)
	@printf '%s PASS\n' $(LINE_BUFFER_READ_TASKS) > $(LINE_BUFFER_READ_DIR)/expected.txt
	@if [ "$$(cat $(LINE_BUFFER_READ_DIR)/exit.txt)" -ne 0 ] || \
	    ! cmp -s $(LINE_BUFFER_READ_DIR)/result.txt $(LINE_BUFFER_READ_DIR)/expected.txt; then \
	  echo "$@: FAILED, see $(LINE_BUFFER_READ_DIR)/proof.log"; exit 1; fi

# ---------------------------------------------------------------------------
# Fault cases
# ---------------------------------------------------------------------------

# Each case edits exactly one line of a copy of the line buffer with
# tests/cases/line_buffer_read_NAME.sed. The proof must end non-zero with
# exactly the results of line_buffer_read_NAME.expected, so a crash, a
# time-out or an undecided task does not count.
line-buffer-read-fails: $(addprefix line-buffer-read-fails-,$(LINE_BUFFER_READ_FAULTS))

$(addprefix line-buffer-read-fails-,$(LINE_BUFFER_READ_FAULTS)): line-buffer-read-fails-%: $(LINE_BUFFER_READ_INPUTS) \
                                                               tests/cases/line_buffer_read_%.sed \
                                                               tests/cases/line_buffer_read_%.expected
	@rm -rf $(LINE_BUFFER_READ_DIR)_fails_$*
	@mkdir -p $(LINE_BUFFER_READ_DIR)_fails_$*
	sed -f tests/cases/line_buffer_read_$*.sed rtl/line_buffer.sv > $(LINE_BUFFER_READ_DIR)_fails_$*/line_buffer.sv
	@changed=$$(diff rtl/line_buffer.sv $(LINE_BUFFER_READ_DIR)_fails_$*/line_buffer.sv | grep -c '^<'); \
	if [ $$changed -ne 1 ]; then echo "$@: the edit changed $$changed lines, not one"; exit 1; fi
	$(call line_buffer_read_run,$(LINE_BUFFER_READ_DIR)_fails_$*/run,$(LINE_BUFFER_READ_DIR)_fails_$*/line_buffer.sv)
	@grep -v '^#' tests/cases/line_buffer_read_$*.expected > $(LINE_BUFFER_READ_DIR)_fails_$*/expected.txt
	@if [ "$$(cat $(LINE_BUFFER_READ_DIR)_fails_$*/run/exit.txt)" -eq 0 ]; then \
	  echo "$@: the proof passed a line buffer with a fault"; exit 1; fi
	@if ! diff $(LINE_BUFFER_READ_DIR)_fails_$*/expected.txt $(LINE_BUFFER_READ_DIR)_fails_$*/run/result.txt; then \
	  echo "$@: the proof did not fail as expected, see $(LINE_BUFFER_READ_DIR)_fails_$*/run/proof.log"; exit 1; fi
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# DOUT held by the kit's model through a write with the read enable low
# ---------------------------------------------------------------------------

LINE_MEMORY_HOLD_DIR    := $(BUILD)/own_checks/line_memory_hold_$(PART)
LINE_MEMORY_HOLD_CORE   := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LINE_MEMORY_HOLD_INPUTS := $(LINE_BUFFER_READ_PART_FILE) rtl/pfe_pkg.sv tb/line_memory_hold_formal.sv \
                           tools/line_memory_hold.sby

.PHONY: line-memory-hold line-memory-hold-fails

# $(1) folder, $(2) core model. Leaves the proof's status in $(1)/status.txt.
define line_memory_hold_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(call LINE_MEMORY_HOLD_JOB,$(1)/proof.sby,$(2))
	@status=0; $(call LINE_MEMORY_HOLD_PROOF,$(1)/proof.sby,$(1)/proof) > $(1)/proof.log 2>&1 || status=$$?; \
	read -r result rest < $(1)/proof/status 2>/dev/null || result=MISSING; \
	echo "$$result $$status" > $(1)/status.txt; echo "$@: $$result, exit $$status"
endef

line-memory-hold: $(LINE_MEMORY_HOLD_INPUTS)
	$(call line_memory_hold_run,$(LINE_MEMORY_HOLD_DIR),$(LINE_MEMORY_HOLD_CORE))
	@if [ "$$(cat $(LINE_MEMORY_HOLD_DIR)/status.txt)" != "PASS 0" ]; then \
	  echo "$@: FAILED, see $(LINE_MEMORY_HOLD_DIR)/proof.log"; exit 1; fi

# The same proof on a copy of the core model with the fault of the test
# case must end in FAIL, not in an error or a time-out.
line-memory-hold-fails: $(LINE_MEMORY_HOLD_INPUTS) tests/cases/line_memory_hold_fault.sed
	@mkdir -p $(LINE_MEMORY_HOLD_DIR)_fails
	sed -f tests/cases/line_memory_hold_fault.sed $(LINE_MEMORY_HOLD_CORE) > $(LINE_MEMORY_HOLD_DIR)_fails/core.v
	@changed=$$(diff $(LINE_MEMORY_HOLD_CORE) $(LINE_MEMORY_HOLD_DIR)_fails/core.v | grep -c '^<'); \
	if [ $$changed -ne 1 ]; then echo "$@: the edit changed $$changed lines, not one"; exit 1; fi
	$(call line_memory_hold_run,$(LINE_MEMORY_HOLD_DIR)_fails/run,$(LINE_MEMORY_HOLD_DIR)_fails/core.v)
	@read -r result status < $(LINE_MEMORY_HOLD_DIR)_fails/run/status.txt; \
	if [ "$$result" != FAIL ] || [ "$$status" -eq 0 ]; then \
	  echo "$@: the proof did not fail on the broken model, see $(LINE_MEMORY_HOLD_DIR)_fails/run/proof.log"; exit 1; fi
	@grep -h "Assert failed" $(LINE_MEMORY_HOLD_DIR)_fails/run/proof.log | head -2
	@echo "$@: failed as expected"
