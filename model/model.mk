# ===========================================================================
# model.mk  Reference model tests and testbench case generation
# ===========================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT    := $(patsubst %/,%,$(dir $(abspath $(MODEL_DIR))))
MODEL_BUILD   := $(MODEL_ROOT)/build/model
CASES_DIR     := $(MODEL_ROOT)/tests/cases
MODEL_PYTHON  ?= python3
MODEL_SOURCES := $(filter-out %/test_model.py,$(wildcard $(MODEL_DIR)/*.py))

# SEED_ENTRIES on the command line overrides the RTL default
CASES_OPTIONS := $(if $(SEED_ENTRIES),--seed-entries $(SEED_ENTRIES),--rtl $(MODEL_ROOT)/rtl/pfe.sv)

.PHONY: model-test cases cases-check model-force

model-test:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) test_model.py

cases: $(MODEL_BUILD)/cases.stamp

cases-check:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) make_cases.py $(CASES_OPTIONS) --out $(CASES_DIR) --check

# regenerate when the model, the RTL default or the options change
$(MODEL_BUILD)/cases.options: model-force
	@mkdir -p $(@D)
	@echo '$(CASES_OPTIONS)' | cmp -s - $@ || echo '$(CASES_OPTIONS)' > $@

$(MODEL_BUILD)/cases.stamp: $(MODEL_SOURCES) $(wildcard $(MODEL_ROOT)/rtl/pfe.sv) $(MODEL_BUILD)/cases.options
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) make_cases.py $(CASES_OPTIONS) --out $(CASES_DIR)
	touch $@
