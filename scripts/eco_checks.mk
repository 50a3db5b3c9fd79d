# ===========================================================================
# eco_checks.mk  ECO fault cases, ECO budget and port slack
# ===========================================================================

# Reads the layout variables of flow/backend.mk, so it is included after it.
ifndef TARGET_ARGUMENTS
$(error scripts/eco_checks.mk is included before flow/backend.mk)
endif

# The ECO layout's own variables, unless its flow has set them.
ECO_DIR           ?= $(BUILD)/eco
ECO_SDC           ?= constraints/pfe_eco_func.sdc
ECO_PIN_TABLE     ?= flow/pin_places_eco.csv
ECO_FINAL_DEF     ?= $(ECO_DIR)/final.def
ECO_CHECKS_DIR    ?= $(BUILD)/eco_checks

ECO_BUDGET         = python3 scripts/eco_budget.py --lef $(KIT_LEFS)
ECO_TARGET_CHECK   = $(TARGET_CHECK) $(TARGET_ARGUMENTS) --revision eco --base-final $(FINAL_DEF) \
                     --pin-table $(ECO_PIN_TABLE) --floorplan $(FLOORPLAN_DEF)

.PHONY: check-targets-eco-fails eco-budget eco-budget-fails port-slack port-slack-fails

# $(1) check output, $(2) list of expected lines: passes only when each of
# them is found in the output.
define expect_named
	@missing=0; while read -r expected; do \
	  if [[ -n "$$expected" && "$$expected" != \#* ]]; then \
	    grep -qF -- "$$expected" $(1) || { echo "not reported: $$expected"; missing=1; }; \
	  fi; done < $(2); \
	grep '^FAULT\|: [0-9]* faults$$' $(1); exit $$missing
endef

# ---------------------------------------------------------------------------
# ECO targets: fault case
# ---------------------------------------------------------------------------

# The faults go into a copy of the ECO layout and of its SDC.
ECO_SOURCE_DIR     = $(ECO_DIR)
ECO_SOURCE_FILES   = $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_CLOCK_REPORTS)
BAD_ECO_TARGETS   := $(ECO_CHECKS_DIR)/bad_targets

check-targets-eco-fails: $(ECO_SOURCE_FILES) $(FINAL_DEF) $(ECO_SDC) $(ECO_PIN_TABLE)
	@rm -rf $(BAD_ECO_TARGETS) && mkdir -p $(BAD_ECO_TARGETS)
	sed -f tests/cases/targets_faults_eco.def.sed \
	  $(ECO_SOURCE_DIR)/final.def > $(BAD_ECO_TARGETS)/final.def
	sed -f tests/cases/targets_faults_eco.sdc.sed $(ECO_SDC) > $(BAD_ECO_TARGETS)/func.sdc
	@if $(ECO_TARGET_CHECK) --final $(BAD_ECO_TARGETS)/final.def --gds $(ECO_SOURCE_DIR)/final.gds \
	     --reports $(ECO_SOURCE_DIR)/clocks --mode func=$(BAD_ECO_TARGETS)/func.sdc shift=$(SHIFT_SDC) \
	     > $(BAD_ECO_TARGETS)/check.txt 2>&1; then \
	  echo "$@: the check passed a layout with faults"; exit 1; fi
	$(call expect_named,$(BAD_ECO_TARGETS)/check.txt,tests/cases/targets_faults_eco.expected)

# ---------------------------------------------------------------------------
# ECO budget
# ---------------------------------------------------------------------------

eco-budget: $(ECO_FINAL_DEF) $(FINAL_DEF)
	$(ECO_BUDGET) --base $(FINAL_DEF) --eco $(ECO_FINAL_DEF) | tee $(ECO_DIR)/budget.txt

# The faults are counted against the base, so they go into a copy of the
# base layout whether or not the ECO exists.
BAD_ECO_BUDGET    := $(ECO_CHECKS_DIR)/bad_budget

eco-budget-fails: $(FINAL_DEF)
	@rm -rf $(BAD_ECO_BUDGET) && mkdir -p $(BAD_ECO_BUDGET)
	sed -f tests/cases/eco_budget_faults.def.sed $(FINAL_DEF) > $(BAD_ECO_BUDGET)/final.def
	@if $(ECO_BUDGET) --base $(FINAL_DEF) --eco $(BAD_ECO_BUDGET)/final.def > $(BAD_ECO_BUDGET)/check.txt 2>&1; then \
	  echo "$@: the budget check passed a layout with faults"; exit 1; fi
	$(call expect_named,$(BAD_ECO_BUDGET)/check.txt,tests/cases/eco_budget_faults.expected)

# ---------------------------------------------------------------------------
# Port slack of each interface, from a sign-off run
# ---------------------------------------------------------------------------

PORT_SLACK        = python3 scripts/port_slack.py
BAD_PORT_SLACK   := $(ECO_CHECKS_DIR)/bad_port_slack
SLOW_TABLE       := timing/func/slow_1p08V_125C/sta.tsv
FAST_TABLE       := timing/func/fast_1p32V_m40C/sta.tsv
PORT_SLACK_RUNS  := $(filter $(addsuffix =%,$(REVISIONS)),base=$(SIGNOFF_DIR) eco=$(BUILD)/signoff/pfe_eco_c0)

# Outputs from the sign-off run, inputs from the hand-off block session
port-slack:
	@for pair in $(PORT_SLACK_RUNS); do \
	  revision=$${pair%%=*}; run=$${pair#*=}; \
	  echo "port-slack: $$revision, $$run"; \
	  $(PORT_SLACK) $$run $(BUILD)/handoff/$$revision | tee $$run.ports.txt || exit 1; \
	done

# A copy of the base run with one sign-off row damaged and no fast block
# table: the script must name both.
port-slack-fails:
	@rm -rf $(BAD_PORT_SLACK) && mkdir -p $(dir $(BAD_PORT_SLACK)/run/$(SLOW_TABLE)) \
	  $(dir $(BAD_PORT_SLACK)/run/$(FAST_TABLE)) $(BAD_PORT_SLACK)/block/check
	sed -f tests/cases/port_slack_faults.sed $(SIGNOFF_DIR)/$(SLOW_TABLE) > $(BAD_PORT_SLACK)/run/$(SLOW_TABLE)
	cp $(SIGNOFF_DIR)/$(FAST_TABLE) $(BAD_PORT_SLACK)/run/$(FAST_TABLE)
	cp $(BUILD)/handoff/base/check/block_slow.tsv $(BAD_PORT_SLACK)/block/check/
	@if $(PORT_SLACK) $(BAD_PORT_SLACK)/run $(BAD_PORT_SLACK)/block > $(BAD_PORT_SLACK)/check.txt 2>&1; then \
	  echo "$@: the script passed a damaged run"; exit 1; fi
	@grep -q '^FAULT .*unparsed slack row' $(BAD_PORT_SLACK)/check.txt && \
	  grep -q '^FAULT no file .*block_fast.tsv' $(BAD_PORT_SLACK)/check.txt || \
	  { echo "$@: a fault was not named"; cat $(BAD_PORT_SLACK)/check.txt; exit 1; }
	@grep '^FAULT' $(BAD_PORT_SLACK)/check.txt
