# ===========================================================================
# widening_fails.mk  D0's bench on RTL copies held to C0's widths
# ===========================================================================

WIDENING_NAMES     ?= $(sort $(patsubst tests/cases_d0/fault_%.patch,%,$(wildcard tests/cases_d0/fault_*.patch)))
WIDENING_DIR       := $(BUILD)/widening_fails
WIDENING_JOBS      ?= 4
WIDENING_REFERENCE ?= $(BENCH_DIR)

# CI's share: one copy a thread, so that they finish together
WIDENING_CI        := record_column_bit table_same_group beat_counter line_address

.PHONY: widening-fails widening-fails-ci

widening-fails-ci:
	$(MAKE) widening-fails WIDENING_NAMES="$(WIDENING_CI)"

# Each patch holds one compare, counter, address or field that D0's row
# widened to C0's width, in a copy of the RTL, and D0's bench runs on that
# copy. Four copies run side by side, each bench on one thread. The target
# passes only when every copy fails its bench, the design check gives the
# same items as on the unchanged RTL, every failed run stops at a record or
# counter mismatch, and each run that the patch's header names is among
# them and passed on the unchanged RTL. The unchanged RTL's results are
# those of make d0-bench, or of the whole sign-off run that
# WIDENING_REFERENCE names, and must be newer than every source they read.
widening-fails:
ifneq ($(PART),d0)
	@echo "$@: D0 only, run make d0-$@"; exit 1
endif
	@test -n "$(WIDENING_NAMES)" || { echo "$@: no fault patch in tests/cases_d0"; exit 1; }
	@test -f $(WIDENING_REFERENCE)/report.json || { echo "$@: no $(WIDENING_REFERENCE)/report.json, run make d0-bench first"; exit 1; }
	@newer=$$(find rtl tb tests/cases_d0 $(DESIGN_JSON) -type f ! -name 'fault_*' -newer $(WIDENING_REFERENCE)/report.json | head -1); \
	if [ -n "$$newer" ]; then echo "$@: $$newer is newer than $(WIDENING_REFERENCE)/report.json, run make d0-bench first"; exit 1; fi
	@rm -rf $(WIDENING_DIR)
	@mkdir -p $(WIDENING_DIR)
	-@$(MAKE) -s -k -j $(WIDENING_JOBS) $(WIDENING_NAMES:%=$(WIDENING_DIR)/%.caught)
	@failed=0; \
	for name in $(WIDENING_NAMES); do \
	  if [ -f $(WIDENING_DIR)/$$name.caught ]; then verdict=caught; else verdict="NOT CAUGHT as required"; failed=1; fi; \
	  seconds=$$(cat $(WIDENING_DIR)/$$name/seconds 2>/dev/null) && seconds="$$seconds s" || seconds="no bench run"; \
	  echo "$$name: $$verdict ($$seconds)"; \
	  grep -h '^caught by \|^must fail: \|^problem: ' $(WIDENING_DIR)/$$name/failures.txt 2>/dev/null \
	    | sed 's/^/  /' || echo "  no result"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$@: a patched copy was not caught as its patch requires"; exit 1; fi
	@echo "$@: every patched copy failed as required"

# The copy's root links every entry of the checkout but build/ and rtl/,
# and its rtl/ is a real copy, so the patch never reaches a project file.
$(WIDENING_DIR)/%.caught: tests/cases_d0/fault_%.patch scripts/bench_failures.py
	@rm -rf $(@D)/$*
	@mkdir -p $(@D)/$*/root
	@for entry in $(filter-out build rtl,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(@D)/$*/root/$$entry; done
	@cp -r rtl $(@D)/$*/root/rtl
	@patch -p1 -s -d $(@D)/$*/root --no-backup-if-mismatch < $< > $(@D)/$*/patch.log 2>&1 \
	  || { echo "problem: the patch does not apply, see $(@D)/$*/patch.log" > $(@D)/$*/failures.txt; exit 1; }

	@changed=$$(diff -r rtl $(@D)/$*/root/rtl | grep -c '^<'); \
	if [ $$changed -ne 1 ]; then echo "problem: the patch changed $$changed lines, not one" > $(@D)/$*/failures.txt; exit 1; fi
	@if [ -n "$$(find $(@D)/$*/root/rtl -type l)" ]; then echo "problem: links in the copied RTL" > $(@D)/$*/failures.txt; exit 1; fi

	@start=$$(date +%s); \
	(cd $(@D)/$*/root && signoff run $(SIGNOFF_CONFIG) -j 1 --only design,bench \
	  --out $(abspath $(@D)/$*/signoff)) > $(@D)/$*/signoff.log 2>&1; \
	echo $$(( $$(date +%s) - start )) > $(@D)/$*/seconds
	@python3 scripts/bench_failures.py --patch $< --reference $(WIDENING_REFERENCE) $(@D)/$*/signoff > $(@D)/$*/failures.txt
	@touch $@
