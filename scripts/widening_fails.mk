# ===========================================================================
# widening_fails.mk  D1's bench on RTL copies held to C0's widths
# ===========================================================================

WIDENING_NAMES     ?= $(sort $(patsubst tests/cases_d0/fault_%.patch,%,$(wildcard tests/cases_d0/fault_*.patch)))
WIDENING_DIR       := $(BUILD)/widening_fails
WIDENING_JOBS      ?= 4
WIDENING_REFERENCE ?= $(BENCH_DIR)

# CI's share: one copy a thread, so that they finish together
WIDENING_CI        := record_column_bit table_same_group beat_counter line_address

.PHONY: widening-fails widening-fails-ci widening-reference widening-reference-fails

widening-fails-ci:
	$(MAKE) widening-fails WIDENING_NAMES="$(WIDENING_CI)"

# The unchanged RTL's results are those of make d1-bench, or of the whole
# sign-off run that WIDENING_REFERENCE names. Both leave the sha256 of their
# inputs beside the report, and the reference is accepted only while every
# input still has that content.
widening-reference:
ifneq ($(PART),d1)
	@echo "$@: the fault copies are judged on D1 only, run make d1-widening-fails"; exit 1
endif
	@test -f $(WIDENING_REFERENCE)/report.json \
	  || { echo "$@: no $(WIDENING_REFERENCE)/report.json, run make d1-bench first"; exit 1; }
	@python3 scripts/reference_manifest.py check $(SIGNOFF_CONFIG) $(WIDENING_REFERENCE)/inputs.sha256 \
	  || { echo "$@: $(WIDENING_REFERENCE) is not the unchanged RTL's result, run make d1-bench first"; exit 1; }

# Each patch holds one compare, counter, address or field that the wide row
# widened to C0's width, in a copy of the RTL, and D1's bench runs on that
# copy. Four copies run side by side, each bench on one thread. The target
# passes only when every copy fails its bench, the design check gives the
# same items as on the unchanged RTL, every failed run stops at a record or
# counter mismatch, and each run that the patch's header names is among
# them and passed on the unchanged RTL.
widening-fails: widening-reference
	@test -n "$(WIDENING_NAMES)" || { echo "$@: no fault patch in tests/cases_d0"; exit 1; }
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

# A reference whose inputs were taken from a copy of the RTL with one line
# changed, and one with no inputs recorded, must both stop the target
# before any copy runs. The stale one must name the changed file alone.
STALE_REFERENCE_DIR   := $(BUILD)/widening_stale
STALE_REFERENCE_PATCH := tests/cases/widening_reference_stale.patch

widening-reference-fails:
	@rm -rf $(STALE_REFERENCE_DIR)
	@mkdir -p $(STALE_REFERENCE_DIR)/root $(STALE_REFERENCE_DIR)/reference
	@for entry in $(filter-out build rtl,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(STALE_REFERENCE_DIR)/root/$$entry; done
	@cp -r rtl $(STALE_REFERENCE_DIR)/root/rtl
	patch -p1 -s -d $(STALE_REFERENCE_DIR)/root --no-backup-if-mismatch < $(STALE_REFERENCE_PATCH)
	@changed=$$(diff -r rtl $(STALE_REFERENCE_DIR)/root/rtl | grep -c '^<'); \
	if [ $$changed -ne 1 ]; then echo "$@: the patch changed $$changed lines, not one"; exit 1; fi
	cd $(STALE_REFERENCE_DIR)/root && python3 $(CURDIR)/scripts/reference_manifest.py write $(SIGNOFF_CONFIG) \
	  $(abspath $(STALE_REFERENCE_DIR))/reference/inputs.sha256

# The report's content is not read before the inputs are judged.
	@echo '{}' > $(STALE_REFERENCE_DIR)/reference/report.json
	@changed=$$(sed -n 's|^+++ b/||p' $(STALE_REFERENCE_PATCH)); \
	if $(MAKE) -s widening-fails WIDENING_REFERENCE=$(STALE_REFERENCE_DIR)/reference WIDENING_NAMES=beat_counter \
	     WIDENING_DIR=$(STALE_REFERENCE_DIR)/copies > $(STALE_REFERENCE_DIR)/stale.txt 2>&1; then \
	  echo "$@: a reference made from other RTL was accepted"; exit 1; fi; \
	cat $(STALE_REFERENCE_DIR)/stale.txt; \
	grep -q "^stale reference: $$changed differs" $(STALE_REFERENCE_DIR)/stale.txt \
	  || { echo "$@: the stale reference was refused without naming $$changed"; exit 1; }; \
	named=$$(grep -c "^stale reference: " $(STALE_REFERENCE_DIR)/stale.txt); \
	if [ $$named -ne 1 ]; then echo "$@: $$named files named, not $$changed alone"; exit 1; fi; \
	if [ -e $(STALE_REFERENCE_DIR)/copies ]; then echo "$@: copies ran on a stale reference"; exit 1; fi

	@rm $(STALE_REFERENCE_DIR)/reference/inputs.sha256
	@if $(MAKE) -s widening-fails WIDENING_REFERENCE=$(STALE_REFERENCE_DIR)/reference WIDENING_NAMES=beat_counter \
	     WIDENING_DIR=$(STALE_REFERENCE_DIR)/copies > $(STALE_REFERENCE_DIR)/missing.txt 2>&1; then \
	  echo "$@: a reference without a manifest was accepted"; exit 1; fi; \
	cat $(STALE_REFERENCE_DIR)/missing.txt; \
	grep -q "^reference_manifest: no manifest " $(STALE_REFERENCE_DIR)/missing.txt \
	  || { echo "$@: the reference without a manifest was refused for another reason"; exit 1; }; \
	if [ -e $(STALE_REFERENCE_DIR)/copies ]; then echo "$@: copies ran without a manifest"; exit 1; fi
	@echo "$@: the target stopped on a stale reference and on one without a manifest"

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
