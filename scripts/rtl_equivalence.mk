# ===========================================================================
# rtl_equivalence.mk  C0 RTL proved equal to its frozen commit
# ===========================================================================

BUILD                  ?= build

RTL_EQUIVALENCE_COMMIT := f9dbae1
RTL_EQUIVALENCE_DIR    := $(shell realpath -m $(BUILD))/rtl_equivalence
RTL_EQUIVALENCE_FILES  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                            design_c0.json 2>/dev/null)
RTL_EQUIVALENCE_INPUTS := design_c0.json $(RTL_EQUIVALENCE_FILES) tools/rtl_equivalence.yaml

.PHONY: rtl-equivalence rtl-equivalence-fails

# $(1) folder, $(2) sed script applied to the copy of the current C0 part
# file, or nothing. Writes both references, runs the check and leaves its
# exit status in $(1)/exit.txt. CI clones carry the whole history; a shallow
# clone lacks the frozen commit and stops here.
define rtl_equivalence_run
	@rm -rf $(1)
	@mkdir -p $(1)/frozen $(1)/current $(1)/run/inputs
	@git cat-file -e $(RTL_EQUIVALENCE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "$@: commit $(RTL_EQUIVALENCE_COMMIT) is not in this clone"; exit 1; }
	@git show $(RTL_EQUIVALENCE_COMMIT):design_c0.json | \
	  python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' > $(1)/frozen/files.txt
	@for file in $$(cat $(1)/frozen/files.txt); do \
	  mkdir -p $(1)/frozen/$$(dirname $$file) && git show $(RTL_EQUIVALENCE_COMMIT):$$file > $(1)/frozen/$$file || exit 1; \
	done
	@test -n "$(RTL_EQUIVALENCE_FILES)" || { echo "$@: no RTL files in design_c0.json"; exit 1; }
	@for file in $(RTL_EQUIVALENCE_FILES); do \
	  mkdir -p $(1)/current/$$(dirname $$file) && cp $$file $(1)/current/$$file || exit 1; \
	done
	@if [ -n "$(2)" ]; then \
	  sed -f "$(2)" rtl/pfe_part_c0.sv > $(1)/current/rtl/pfe_part_c0.sv; \
	  changed=$$(diff rtl/pfe_part_c0.sv $(1)/current/rtl/pfe_part_c0.sv | grep -c '^<'); \
	  if [ $$changed -ne 1 ]; then echo "$@: the edit changed $$changed lines, not one"; exit 1; fi; \
	fi
	$(call RTL_EQUIVALENCE_REFERENCE,$(1)/frozen,$(1)/run/inputs/frozen.v,$$(cat $(1)/frozen/files.txt)) \
	  > $(1)/frozen.log 2>&1
	$(call RTL_EQUIVALENCE_REFERENCE,$(1)/current,$(1)/current.v,$(RTL_EQUIVALENCE_FILES)) > $(1)/current.log 2>&1
	cp $(1)/current.v.boxes $(1)/run/inputs/current.v.boxes
	$(call RTL_EQUIVALENCE_LOWER,$(1)/current.v,$(1)/run/inputs/current.v) > $(1)/lower.log 2>&1
	@$(call RTL_EQUIVALENCE_JOB,$(1)/run)
	@status=0; ( $(call RTL_EQUIVALENCE,$(1)/run) ) > $(1)/check.log 2>&1 || status=$$?; \
	echo $$status > $(1)/exit.txt; grep -h "Verdict" $(1)/check.log | tail -1; echo "$@: exit $$status"
endef

rtl-equivalence: $(RTL_EQUIVALENCE_INPUTS)
	$(call rtl_equivalence_run,$(RTL_EQUIVALENCE_DIR),)
	@if [ "$$(cat $(RTL_EQUIVALENCE_DIR)/exit.txt)" -ne 0 ]; then \
	  echo "$@: FAILED, see $(RTL_EQUIVALENCE_DIR)/check.log"; exit 1; fi

# One bit of the ID changed in a copy of the part file must give exit 1,
# not equivalent. No answer, a refused input or a crash does not count.
rtl-equivalence-fails: $(RTL_EQUIVALENCE_INPUTS) tests/cases/rtl_equivalence_fault.sed
	$(call rtl_equivalence_run,$(RTL_EQUIVALENCE_DIR)_fails,tests/cases/rtl_equivalence_fault.sed)
	@if [ "$$(cat $(RTL_EQUIVALENCE_DIR)_fails/exit.txt)" -ne 1 ]; then \
	  echo "$@: the check did not find the changed bit, see $(RTL_EQUIVALENCE_DIR)_fails/check.log"; exit 1; fi
	@echo "$@: failed as expected"
