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
# A part's RTL against a frozen commit: gatesyn ref writes both designs, Yosys
# lowers the current one to its gate cells, since eqcheck takes word cells
# only in the golden
# ---------------------------------------------------------------------------

# $(1) line memory macro of the part
RTL_EQUIVALENCE_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# $(1) folder of the sources, $(2) reference to write, $(3) sources under
# $(1), $(4) line memory macro
RTL_EQUIVALENCE_REFERENCE = cd $(1) && gatesyn ref --top pfe \
                  $(foreach lib,$(call RTL_EQUIVALENCE_LIBS,$(4)),--lib $(lib)) -o $(2) --findings $(2).findings $(3)

# $(1) reference, $(2) gate-level copy, $(3) line memory macro. An x of the
# reference becomes 0 in the copy. The golden keeps its x under golden_x:
# free, so a 0 that shows at a compare point fails the check and never
# hides a difference.
RTL_EQUIVALENCE_LOWER = TMPDIR=/tmp yosys -q -p '$(foreach lib,$(call RTL_EQUIVALENCE_LIBS,$(3)),read_liberty -lib $(lib);) \
                  read_verilog -icells $(1); hierarchy -top pfe; techmap; setundef -zero; \
                  write_verilog -noexpr -noattr $(2)'

# $(1) folder of the job, with the designs in $(1)/inputs, $(2) line memory
# macro
RTL_EQUIVALENCE_JOB = sed -e 's|@KIT@|$(KIT)|g' -e 's|@LINE_MEMORY@|$(2)|g' tools/rtl_equivalence.yaml > $(1)/job.yaml
RTL_EQUIVALENCE = cd $(1) && timeout 900 eqcheck --config job.yaml

# ---------------------------------------------------------------------------
# Commands that the flow, the checks and sign-off need on the machine
# ---------------------------------------------------------------------------

REQUIRED_TOOLS  = signoff gatesyn laypnr eqcheck poppy openroad yosys sby verilator klayout python3

.PHONY: tools-check

tools-check:
	@missing=0; for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "tools-check: required tool not found: $$tool"; missing=1; }; \
	done; exit $$missing
