# ===========================================================================
# own_checks_tools.mk  Simulator command lines of the project's own checks
# ===========================================================================

# poppy simulates in four states and exits 1 on $error. Each run is pinned
# to 4 threads and ended by timeout if it hangs.
OWN_CHECK_THREADS ?= 4
OWN_CHECK_SECONDS ?= 900

SIMULATOR       = timeout $(OWN_CHECK_SECONDS) poppy sim --threads $(OWN_CHECK_THREADS) \
                  --build-threads $(OWN_CHECK_THREADS) -DFUNCTIONAL

# ---------------------------------------------------------------------------
# Scan shift: placed netlist, kit cell models without specify blocks
# ---------------------------------------------------------------------------

# $(1) folder of the generated chain include and cell models, $(2) netlist
SCAN_SHIFT_SIMULATION = $(SIMULATOR) --seed 1 --timescale 1ns/10ps -nospecify +incdir+$(1) --top scan_shift_tb \
                  tb/scan_shift_tb.sv $(2) $(KIT_CELL_PRIMITIVES) $(1)/cells.v $(KIT_SRAM_MODELS)

# ---------------------------------------------------------------------------
# Four-state check: RTL or a netlist from an unknown start
# ---------------------------------------------------------------------------

# $(1) design files, $(2) seed
XCHECK_SIMULATION = $(SIMULATOR) --seed $(2) --timescale 1ns/1ps -nospecify --top xcheck_tb \
                  $(XCHECK_GEOMETRY) scripts/xcheck.sv $(1) $(KIT_CELL_PRIMITIVES) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS)

# ---------------------------------------------------------------------------
# ID and CONFIG after each reset: RTL from an unknown start
# ---------------------------------------------------------------------------

# $(1) design files, $(2) seed, $(3) plusargs
REGISTER_VALUES_SIMULATION = $(SIMULATOR) --seed $(2) --timescale 1ns/1ps -nospecify --top register_values_tb \
                  scripts/register_values.sv $(1) $(KIT_CELL_PRIMITIVES) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(3)

# ---------------------------------------------------------------------------
# Top-level bench in four states: RTL with the kit's cell and SRAM models
# ---------------------------------------------------------------------------

# $(1) design and bench files, $(2) run name
BENCH_FOUR_STATE_SIMULATION = $(SIMULATOR) --seed 1 --timescale 1ns/1ps -nospecify --top pfe_tb \
                  $(KIT_CELL_PRIMITIVES) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(1) +test=$(2)

# ---------------------------------------------------------------------------
# Peak FIFO reset test: the FIFO alone with the kit's SRAM model
# ---------------------------------------------------------------------------

# $(1) design and bench files, $(2) seed, $(3) options and plusargs
FIFO_RESET_SIMULATION = $(SIMULATOR) --seed $(2) --timescale 1ns/1ps -nospecify --top peak_fifo_reset_tb \
                  $(KIT_CELL_PRIMITIVES) $(KIT_CELL_MODELS) $(FIFO_RESET_SRAM_MODELS) $(1) $(3)

# Every register and memory bit of the FIFO starts at a random value of
# seed $(1) in place of unknown, and the FIFO runs in two states.
FIFO_RESET_RANDOM_START = --two-state=random:$(1) --two-state-module peak_fifo

# ---------------------------------------------------------------------------
# Line-buffer read proof: SBY with abc pdr on Yosys's read_slang
# ---------------------------------------------------------------------------

LINE_BUFFER_READ_SECONDS ?= 900

# $(1) job file to write, $(2) line buffer RTL
LINE_BUFFER_READ_JOB = sed -e 's|@KIT@|$(KIT)|g' -e 's|@SOURCE@|$(CURDIR)|g' -e 's|@LINE_BUFFER@|$(abspath $(2))|g' \
                  -e 's|@PART_FILE@|$(LINE_BUFFER_READ_PART_FILE)|g' \
                  -e 's|@MEMORY_MACRO@|$(LINE_BUFFER_READ_MEMORY_MACRO)|g' tools/line_buffer_read.sby > $(1)

# $(1) job file, $(2) prefix of the task folders
LINE_BUFFER_READ_PROOF = timeout $(LINE_BUFFER_READ_SECONDS) sby -f -j $(OWN_CHECK_THREADS) --prefix $(2) $(1)

# $(1) folder of one task, $(2) task. Prints "TASK STATUS", then "TASK FAIL
# bank N" for each bank whose property of the task's name failed. A task
# that left no status prints "TASK MISSING".
LINE_BUFFER_READ_RESULT = { read -r task_status rest < $(1)/status 2>/dev/null || task_status=MISSING; \
                  echo "$(2) $$task_status"; sby --status --statusfmt csv --latest $(1) 2>/dev/null | \
                  awk -F, '$$2 == "$(2)" && $$8 == "FAIL" && match($$5, /\[[0-7]\]\.$(2)$$/) \
                    { print "$(2) FAIL bank " substr($$5, RSTART + 1, 1) }' | sort -u; }

# ---------------------------------------------------------------------------
# Line-memory DOUT hold: SBY with smtbmc on the kit's functional model
# ---------------------------------------------------------------------------

# $(1) job file to write, $(2) behavioral core model of the kit, or a copy
LINE_MEMORY_HOLD_JOB = sed -e 's|@KIT@|$(KIT)|g' -e 's|@SOURCE@|$(CURDIR)|g' -e 's|@MEMORY_CORE@|$(abspath $(2))|g' \
                  -e 's|@PART_FILE@|$(LINE_BUFFER_READ_PART_FILE)|g' \
                  -e 's|@MEMORY_MACRO@|$(LINE_BUFFER_READ_MEMORY_MACRO)|g' tools/line_memory_hold.sby > $(1)

# $(1) job file, $(2) prefix of the task folder
LINE_MEMORY_HOLD_PROOF = timeout $(LINE_BUFFER_READ_SECONDS) sby -f -j $(OWN_CHECK_THREADS) --prefix $(2) $(1)
