# ===========================================================================
# bench_package.mk  D1's bench package held to D0's
# ===========================================================================

BUILD                   ?= build

BENCH_PACKAGE_REFERENCE := tb/pfe_tb_pkg_d0.sv
BENCH_PACKAGE           := tb/pfe_tb_pkg_d1.sv
BENCH_PACKAGE_FAULT     := tests/cases/bench_package_fault.sed
BENCH_PACKAGE_DIR       := $(BUILD)/bench_package_fails

.PHONY: bench-package-check bench-package-check-fails

bench-package-check: scripts/bench_package.py
	python3 scripts/bench_package.py $(BENCH_PACKAGE_REFERENCE) $(BENCH_PACKAGE)

# A copy of D1's package with one more line changed must give exit 1 and
# name that line and no other. A refused input (exit 2) does not count.
bench-package-check-fails: scripts/bench_package.py $(BENCH_PACKAGE_FAULT)
	@rm -rf $(BENCH_PACKAGE_DIR)
	@mkdir -p $(BENCH_PACKAGE_DIR)
	sed -f $(BENCH_PACKAGE_FAULT) $(BENCH_PACKAGE) > $(BENCH_PACKAGE_DIR)/$(notdir $(BENCH_PACKAGE))
	@diff $(BENCH_PACKAGE) $(BENCH_PACKAGE_DIR)/$(notdir $(BENCH_PACKAGE)) > $(BENCH_PACKAGE_DIR)/edit.diff || true
	@line=$$(sed -n 's/^\([0-9][0-9]*\)c\1$$/\1/p' $(BENCH_PACKAGE_DIR)/edit.diff); \
	changed=$$(grep -c '^<' $(BENCH_PACKAGE_DIR)/edit.diff); \
	if [ $$changed -ne 1 ] || [ -z "$$line" ]; then echo "$@: the edit changed $$changed lines, not one"; exit 1; fi; \
	status=0; python3 scripts/bench_package.py $(BENCH_PACKAGE_REFERENCE) $(BENCH_PACKAGE_DIR)/$(notdir $(BENCH_PACKAGE)) \
	  > $(BENCH_PACKAGE_DIR)/check.txt 2>&1 || status=$$?; \
	cat $(BENCH_PACKAGE_DIR)/check.txt; \
	if [ $$status -ne 1 ]; then echo "$@: exit $$status, not 1"; exit 1; fi; \
	if [ "$$(grep '^line ' $(BENCH_PACKAGE_DIR)/check.txt | cut -d: -f1)" != "line $$line" ]; then \
	  echo "$@: the check did not name line $$line alone"; exit 1; fi
	@echo "$@: failed as expected"
