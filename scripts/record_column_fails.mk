# ===========================================================================
# record_column_fails.mk  D0 bench on a stuck record column bit
# ===========================================================================

RECORD_COLUMN_PATCH := tests/faults/d0_record_column.patch
RECORD_COLUMN_ROOT  := $(BUILD_ROOT)/d0_record_column_root
RECORD_COLUMN_DIR   := $(BUILD)/signoff/bench_record_column

.PHONY: record-column-fails

# D0's bench on a copy of the RTL with record bit 55 (column bit 10) held
# at 0. The root links every entry as D0's own root does, but rtl/ is a real
# copy, so the patch never reaches a project file. The target passes only
# when the bench fails and every failed run names a record mismatch.
record-column-fails: $(RECORD_COLUMN_PATCH) scripts/bench_failures.py
ifneq ($(PART),d0)
	@echo "$@: D0 only, run make d0-$@"; exit 1
endif
	@rm -rf $(RECORD_COLUMN_ROOT) $(RECORD_COLUMN_DIR)
	@mkdir -p $(RECORD_COLUMN_ROOT)/tests $(RECORD_COLUMN_ROOT)/build $(dir $(RECORD_COLUMN_DIR))
	@for entry in $(filter-out build tests rtl,$(wildcard *)) \
	              $(filter-out tests/cases tests/cases_d0,$(wildcard tests/*)); do \
	  ln -s $(CURDIR)/$$entry $(RECORD_COLUMN_ROOT)/$$entry; done
	@ln -s $(CURDIR)/tests/cases_d0 $(RECORD_COLUMN_ROOT)/tests/cases
	@ln -s $(abspath $(BUILD)) $(RECORD_COLUMN_ROOT)/build/d0
	cp -r rtl $(RECORD_COLUMN_ROOT)/rtl
	patch -p1 -d $(RECORD_COLUMN_ROOT) --no-backup-if-mismatch < $(RECORD_COLUMN_PATCH)

	@changed=$$(diff -r rtl $(RECORD_COLUMN_ROOT)/rtl | grep -c '^<'); \
	if [ $$changed -ne 1 ]; then echo "$@: the patch changed $$changed lines, not one"; exit 1; fi
	@if [ -n "$$(find $(RECORD_COLUMN_ROOT)/rtl -type l)" ]; then echo "$@: links in the copied RTL"; exit 1; fi

	(cd $(RECORD_COLUMN_ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only design,bench \
	  --out $(abspath $(RECORD_COLUMN_DIR))) > $(RECORD_COLUMN_DIR).log 2>&1 || true
	@grep -E '^(PASS|FAIL|SIGNOFF) ' $(RECORD_COLUMN_DIR).log || true
	python3 scripts/bench_failures.py $(RECORD_COLUMN_DIR)
	@echo "$@: failed as expected"
