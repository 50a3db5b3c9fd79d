# ===========================================================================
# tools.mk  Command lines of synthesis, layout and equivalence tools
# ===========================================================================

THREADS        ?= 8

# ---------------------------------------------------------------------------
# Synthesis: gatesyn
# ---------------------------------------------------------------------------

SYNTHESIS       = gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC) $(THREADS) $(RTL_FILES)

# ---------------------------------------------------------------------------
# Layout: laypnr, with OpenROAD's commands; a stage script is the last word
# ---------------------------------------------------------------------------

LAYOUT_TOOL     = laypnr -exit -no_splash -no_init -threads $(THREADS)
LAYOUT          = FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(SDC) NETLIST=$(SYNTH_DIR)/pfe.v $(LAYOUT_TOOL)

# ---------------------------------------------------------------------------
# Extraction of routed stages: OpenROAD's, the extractor that sign-off runs
# ---------------------------------------------------------------------------

# laypnr's own extraction read 4% more wire capacitance than sign-off's on
# release 2.0's base, and its setup slack 70 ps lower.
export EXTRACTION = openroad -exit -no_splash -no_init -threads 1

# ---------------------------------------------------------------------------
# Pictures: OpenROAD's viewer without a display
# ---------------------------------------------------------------------------

PICTURE         = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -gui

# ---------------------------------------------------------------------------
# Equivalence: gatesyn writes the RTL reference, eqcheck proves the netlist
# ---------------------------------------------------------------------------

EQUIVALENCE_REFERENCE = gatesyn ref --top pfe --remove-port scan_out \
                  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) -o $(EQUIVALENCE_DIR)/inputs/reference.v \
                  --findings $(EQUIVALENCE_DIR)/reference_findings.txt $(RTL_FILES)
EQUIVALENCE     = cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml
EQUIVALENCE_JOB = sed -e 's|@KIT@|$(KIT)|g' -e 's|@LINE_BUFFER@|$(LINE_BUFFER_MASTER)|g' tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml

# ---------------------------------------------------------------------------
# Commands that the flow, the checks and sign-off need on the machine
# ---------------------------------------------------------------------------

REQUIRED_TOOLS  = signoff gatesyn laypnr eqcheck poppy openroad yosys sby verilator klayout python3

.PHONY: tools-check

tools-check:
	@missing=0; for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "tools-check: required tool not found: $$tool"; missing=1; }; \
	done; exit $$missing
