# ===========================================================================
# model.mk  Reference model tests and testbench case generation
# ===========================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT    := $(patsubst %/,%,$(dir $(abspath $(MODEL_DIR))))
MODEL_PYTHON  ?= python3
MODEL_SOURCES := $(filter-out %/test_model.py %/seed_overflow.py,$(wildcard $(MODEL_DIR)/*.py))

# PART=d0 or d1 selects a revision of the 2048 x 256 derivative, whose
# revisions share one case folder. The table size is the part file's
# unless SEED_ENTRIES is given. The folder's README names the part that
# wrote it, D1 from release 4.2 on.
PART          ?= c0

ifneq ($(filter $(PART),d0 d1),)
MODEL_BUILD   := $(MODEL_ROOT)/build/model_$(PART)
CASES_DIR     := $(MODEL_ROOT)/tests/cases_d0
CASES_OPTIONS := --geometry d0 --part $(PART) $(if $(SEED_ENTRIES),--seed-entries $(SEED_ENTRIES),--rtl $(MODEL_ROOT)/rtl/pfe_part_$(PART).sv)
else
MODEL_BUILD   := $(MODEL_ROOT)/build/model
CASES_DIR     := $(MODEL_ROOT)/tests/cases
CASES_OPTIONS := $(if $(SEED_ENTRIES),--seed-entries $(SEED_ENTRIES),--rtl $(MODEL_ROOT)/rtl/pfe_part_c0.sv)
endif

.PHONY: model-test cases cases-check seed-overflow model-force

model-test:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) test_model.py

cases: $(MODEL_BUILD)/cases.stamp

cases-check:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) make_cases.py $(CASES_OPTIONS) --out $(CASES_DIR) --check

# Seed-table overflow of C0 and D0 workload frames, four threads. Fails when
# the rule's count for D0 differs from its part file, or from SEED_ENTRIES.
SEED_OVERFLOW_EXPECTED := $(if $(SEED_ENTRIES),--seed-entries $(SEED_ENTRIES),--rtl $(MODEL_ROOT)/rtl/pfe_part_d0.sv)

seed-overflow:
	@mkdir -p $(MODEL_ROOT)/build/model
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) seed_overflow.py --draws 2000 --threads 4 \
	    $(SEED_OVERFLOW_EXPECTED) --out $(MODEL_ROOT)/build/model/seed_overflow.txt

# regenerate when the model, the RTL default or the options change
$(MODEL_BUILD)/cases.options: model-force
	@mkdir -p $(@D)
	@echo '$(CASES_OPTIONS)' | cmp -s - $@ || echo '$(CASES_OPTIONS)' > $@

$(MODEL_BUILD)/cases.stamp: $(MODEL_SOURCES) $(wildcard $(MODEL_ROOT)/rtl/pfe_part_*.sv) $(MODEL_BUILD)/cases.options
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) make_cases.py $(CASES_OPTIONS) --out $(CASES_DIR)
	touch $@
