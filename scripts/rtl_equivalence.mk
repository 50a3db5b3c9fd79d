# ===========================================================================
# rtl_equivalence.mk  C0 and D1 RTL proved equal to frozen commits
# ===========================================================================

BUILD                  ?= build

# $(1) design description
rtl_equivalence_files   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                            $(1) 2>/dev/null)

# ---------------------------------------------------------------------------
# Parts
# ---------------------------------------------------------------------------

# C0 against its own frozen commit
RTL_EQUIVALENCE_COMMIT_c0 := f9dbae1
RTL_EQUIVALENCE_FROZEN_c0 := design_c0.json
RTL_EQUIVALENCE_DESIGN_c0 := design_c0.json
RTL_EQUIVALENCE_PART_c0   := rtl/pfe_part_c0.sv
RTL_EQUIVALENCE_MEMORY_c0 := RM_IHPSG13_1P_256x64_c2_bm_bist
RTL_EQUIVALENCE_DIR_c0    := $(shell realpath -m $(BUILD))/rtl_equivalence

# D1 against D0's frozen commit, with the ID and the CONFIG row-length
# field given D0's values in the copy of its part file
RTL_EQUIVALENCE_COMMIT_d1 := 113a201
RTL_EQUIVALENCE_FROZEN_d1 := design_d0.json
RTL_EQUIVALENCE_DESIGN_d1 := design_d1.json
RTL_EQUIVALENCE_PART_d1   := rtl/pfe_part_d1.sv
RTL_EQUIVALENCE_MEMORY_d1 := RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_EQUIVALENCE_DIR_d1    := $(shell realpath -m $(BUILD))/d1_rtl_equivalence
RTL_EQUIVALENCE_D0_VALUES := tests/cases/d1_rtl_equivalence_d0_values.sed
RTL_EQUIVALENCE_READERS   := tests/cases/d1_rtl_equivalence_readers.expected

RTL_EQUIVALENCE_FILES_c0  := $(call rtl_equivalence_files,design_c0.json)
RTL_EQUIVALENCE_FILES_d1  := $(call rtl_equivalence_files,design_d1.json)

RTL_EQUIVALENCE_INPUTS_c0 := design_c0.json $(RTL_EQUIVALENCE_FILES_c0) tools/rtl_equivalence.yaml
RTL_EQUIVALENCE_INPUTS_d1 := design_d1.json $(RTL_EQUIVALENCE_FILES_d1) tools/rtl_equivalence.yaml \
                             $(RTL_EQUIVALENCE_D0_VALUES)

.PHONY: rtl-equivalence rtl-equivalence-fails d1-rtl-equivalence d1-rtl-equivalence-fails

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# $(1) part, $(2) folder, $(3) sed scripts applied in turn to the copy of the
# part file, or nothing. Each command of a script must change exactly one
# line, and the script as many lines as it has commands. Writes both
# references, runs the check and leaves its exit status in $(2)/exit.txt.
# CI clones carry the whole history; a shallow clone lacks the frozen
# commit and stops here.
define rtl_equivalence_run
	@rm -rf $(2)
	@mkdir -p $(2)/frozen $(2)/current $(2)/run/inputs
	@git cat-file -e $(RTL_EQUIVALENCE_COMMIT_$(1))^{commit} 2>/dev/null || \
	  { echo "$@: commit $(RTL_EQUIVALENCE_COMMIT_$(1)) is not in this clone"; exit 1; }
	@git show $(RTL_EQUIVALENCE_COMMIT_$(1)):$(RTL_EQUIVALENCE_FROZEN_$(1)) | \
	  python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' > $(2)/frozen/files.txt
	@for file in $$(cat $(2)/frozen/files.txt); do \
	  mkdir -p $(2)/frozen/$$(dirname $$file) && git show $(RTL_EQUIVALENCE_COMMIT_$(1)):$$file > $(2)/frozen/$$file || exit 1; \
	done
	@test -n "$(RTL_EQUIVALENCE_FILES_$(1))" || { echo "$@: no RTL files in $(RTL_EQUIVALENCE_DESIGN_$(1))"; exit 1; }
	@for file in $(RTL_EQUIVALENCE_FILES_$(1)); do \
	  mkdir -p $(2)/current/$$(dirname $$file) && cp $$file $(2)/current/$$file || exit 1; \
	done
	@part=$(2)/current/$(RTL_EQUIVALENCE_PART_$(1)); \
	for script in $(3); do \
	  commands=0; \
	  while IFS= read -r command; do \
	    case "$$command" in ''|\#*) continue;; esac; \
	    commands=$$((commands + 1)); \
	    changed=$$(sed -e "$$command" $$part | diff $$part - | grep -c '^<'); \
	    if [ $$changed -ne 1 ]; then echo "$@: command $$commands of $$script changed $$changed lines, not one"; exit 1; fi; \
	  done < $$script; \
	  sed -f $$script $$part > $$part.edited; \
	  changed=$$(diff $$part $$part.edited | grep -c '^<'); \
	  if [ $$changed -ne $$commands ]; then echo "$@: $$script changed $$changed lines, not $$commands"; exit 1; fi; \
	  mv $$part.edited $$part; \
	done
	$(call RTL_EQUIVALENCE_REFERENCE,$(2)/frozen,$(2)/run/inputs/frozen.v,$$(cat $(2)/frozen/files.txt),$(RTL_EQUIVALENCE_MEMORY_$(1))) \
	  > $(2)/frozen.log 2>&1
	$(call RTL_EQUIVALENCE_REFERENCE,$(2)/current,$(2)/current.v,$(RTL_EQUIVALENCE_FILES_$(1)),$(RTL_EQUIVALENCE_MEMORY_$(1))) \
	  > $(2)/current.log 2>&1
	cp $(2)/current.v.boxes $(2)/run/inputs/current.v.boxes
	$(call RTL_EQUIVALENCE_LOWER,$(2)/current.v,$(2)/run/inputs/current.v,$(RTL_EQUIVALENCE_MEMORY_$(1))) > $(2)/lower.log 2>&1
	@$(call RTL_EQUIVALENCE_JOB,$(2)/run,$(RTL_EQUIVALENCE_MEMORY_$(1)))
	@status=0; ( $(call RTL_EQUIVALENCE,$(2)/run) ) > $(2)/check.log 2>&1 || status=$$?; \
	echo $$status > $(2)/exit.txt; grep -h "Verdict" $(2)/check.log | tail -1; echo "$@: exit $$status"
endef

# ---------------------------------------------------------------------------
# C0
# ---------------------------------------------------------------------------

rtl-equivalence: $(RTL_EQUIVALENCE_INPUTS_c0)
	$(call rtl_equivalence_run,c0,$(RTL_EQUIVALENCE_DIR_c0),)
	@if [ "$$(cat $(RTL_EQUIVALENCE_DIR_c0)/exit.txt)" -ne 0 ]; then \
	  echo "$@: FAILED, see $(RTL_EQUIVALENCE_DIR_c0)/check.log"; exit 1; fi

# One bit of the ID changed in a copy of the part file must give exit 1,
# not equivalent. No answer, a refused input or a crash does not count.
rtl-equivalence-fails: $(RTL_EQUIVALENCE_INPUTS_c0) tests/cases/rtl_equivalence_fault.sed
	$(call rtl_equivalence_run,c0,$(RTL_EQUIVALENCE_DIR_c0)_fails,tests/cases/rtl_equivalence_fault.sed)
	@if [ "$$(cat $(RTL_EQUIVALENCE_DIR_c0)_fails/exit.txt)" -ne 1 ]; then \
	  echo "$@: the check did not find the changed bit, see $(RTL_EQUIVALENCE_DIR_c0)_fails/check.log"; exit 1; fi
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# D1
# ---------------------------------------------------------------------------

# The ID and ROW_LENGTH must be read in the read-data multiplexer of the
# register file and nowhere else, so that setting them apart leaves every
# other output and register to the proof. Every line of D1's RTL that names
# either must be one of the expected list, and the two reads must lie
# inside the case of read_address.
d1-rtl-equivalence: $(RTL_EQUIVALENCE_INPUTS_d1) $(RTL_EQUIVALENCE_READERS)
	@mkdir -p $(RTL_EQUIVALENCE_DIR_d1)_readers
	@grep -wE 'IDENTIFICATION|ROW_LENGTH' $(RTL_EQUIVALENCE_FILES_d1) > $(RTL_EQUIVALENCE_DIR_d1)_readers/found.txt || true
	@grep -v '^#' $(RTL_EQUIVALENCE_READERS) > $(RTL_EQUIVALENCE_DIR_d1)_readers/expected.txt
	@diff $(RTL_EQUIVALENCE_DIR_d1)_readers/expected.txt $(RTL_EQUIVALENCE_DIR_d1)_readers/found.txt || \
	  { echo "$@: IDENTIFICATION or ROW_LENGTH named where the expected list does not allow"; exit 1; }
	@inside=$$(awk '/^ *case \(read_address\)/ { inside = 1 } /^ *endcase/ { inside = 0 } \
	  inside && /read_value = .*(IDENTIFICATION|ROW_LENGTH)/ { count++ } END { print count + 0 }' rtl/axil_regs.sv); \
	if [ $$inside -ne 2 ]; then echo "$@: $$inside reads of the two constants in the read-data case, not 2"; exit 1; fi
	@echo "$@: IDENTIFICATION and ROW_LENGTH are read only in the read-data multiplexer"
	$(call rtl_equivalence_run,d1,$(RTL_EQUIVALENCE_DIR_d1),$(RTL_EQUIVALENCE_D0_VALUES))
	@if [ "$$(cat $(RTL_EQUIVALENCE_DIR_d1)/exit.txt)" -ne 0 ]; then \
	  echo "$@: FAILED, see $(RTL_EQUIVALENCE_DIR_d1)/check.log"; exit 1; fi

# The top bit of the row-length field left set after D0's values are given
# must give exit 1, not equivalent. No answer, a refused input or a crash
# does not count.
d1-rtl-equivalence-fails: $(RTL_EQUIVALENCE_INPUTS_d1) tests/cases/d1_rtl_equivalence_fault.sed
	$(call rtl_equivalence_run,d1,$(RTL_EQUIVALENCE_DIR_d1)_fails,$(RTL_EQUIVALENCE_D0_VALUES) tests/cases/d1_rtl_equivalence_fault.sed)
	@if [ "$$(cat $(RTL_EQUIVALENCE_DIR_d1)_fails/exit.txt)" -ne 1 ]; then \
	  echo "$@: the check did not find the changed bit, see $(RTL_EQUIVALENCE_DIR_d1)_fails/check.log"; exit 1; fi
	@echo "$@: failed as expected"
