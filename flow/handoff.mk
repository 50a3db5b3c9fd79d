# ===========================================================================
# handoff.mk  Integration views of the routed pfe block
# ===========================================================================

include tools/handoff_tools.mk

HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast

# The routed layout and the sign-off run's parasitics are named by their
# absolute paths, so make takes them as plain files and never reruns a
# stage of the flow for them.
HANDOFF_SOURCE := $(abspath $(BACKEND_DIR))
HANDOFF_DB     := $(HANDOFF_SOURCE)/final.odb
HANDOFF_DEF    := $(HANDOFF_SOURCE)/final.def
HANDOFF_GDS    := $(HANDOFF_SOURCE)/final.gds
SIGNOFF_LAYOUT := $(abspath $(BUILD))/signoff/pfe/layout/final.def
PARASITICS     := $(abspath $(BUILD))/signoff/pfe/parasitics

SPEF_slow      := $(PARASITICS)/slow_1p08V_125C.spef
SPEF_typ       := $(PARASITICS)/typ_1p20V_25C.spef
SPEF_fast      := $(PARASITICS)/fast_1p32V_m40C.spef

HANDOFF_FILES  := pfe.lef pfe.v pfe.sdc pfe_pins.csv pfe.gds \
                  $(foreach corner,$(HANDOFF_CORNERS),pfe_$(corner).lib pfe_$(corner).spef)

.PHONY: handoff handoff-check handoff-check-fails

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# ---------------------------------------------------------------------------
# Constraints for the timing models
# ---------------------------------------------------------------------------

# The models are written without the input driver, which would otherwise
# add its delay to every arc from a clock port.
$(HANDOFF_DIR)/model.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "$@: driver left in"; exit 1; fi

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The sign-off run extracted the same routed DEF; its SPEF is used only
# when that DEF matches the one handed off.
$(HANDOFF_DIR)/parasitics.matched: $(HANDOFF_DEF) $(SIGNOFF_LAYOUT)
	@mkdir -p $(@D)
	cmp $(HANDOFF_DEF) $(SIGNOFF_LAYOUT)
	sha256sum $(HANDOFF_DEF) $(SIGNOFF_LAYOUT) > $@

$(HANDOFF_DIR)/pfe_%.spef: $(HANDOFF_DIR)/parasitics.matched
	cp $(SPEF_$*) $@

# ---------------------------------------------------------------------------
# Timing models, one session a corner
# ---------------------------------------------------------------------------

HANDOFF_SESSION = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(FLOW_DIR) \
                  SDC_FILE=$(HANDOFF_DIR)/model.sdc

$(addprefix $(HANDOFF_DIR)/,$(foreach corner,$(HANDOFF_CORNERS),pfe_$(corner).lib)): $(HANDOFF_DIR)/pfe_%.lib: \
    $(HANDOFF_DB) $(HANDOFF_DIR)/model.sdc $(HANDOFF_DIR)/pfe_%.spef flow/handoff.tcl
	$(HANDOFF_SESSION) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/pfe_$*.spef \
	  $(HANDOFF_TOOL) flow/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$*.log; exit 1; }

# The corner-free views, from a session at the slow corner of its own.
$(HANDOFF_DIR)/pfe.lef $(HANDOFF_DIR)/pfe.v $(HANDOFF_DIR)/pfe.sdc $(HANDOFF_DIR)/pfe_pins.csv &: \
    $(HANDOFF_DB) $(HANDOFF_DIR)/model.sdc flow/handoff.tcl
	$(HANDOFF_SESSION) HANDOFF_CORNER=slow HANDOFF_VIEWS=1 \
	  $(HANDOFF_TOOL) flow/handoff.tcl > $(HANDOFF_DIR)/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/pfe.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Checks of the written views
# ---------------------------------------------------------------------------

HANDOFF_PORT_COUNT := 240

# Each Liberty file read back by OpenSTA, with no warning or error.
define handoff_read_back
	printf 'read_liberty %s\nputs "pins [llength [get_lib_pins pfe_%s/pfe/*]]"\n' $(1)/pfe_$(2).lib $(2) > $(1)/read_back_$(2).tcl
	timeout 300 sta -no_splash -exit $(1)/read_back_$(2).tcl > $(1)/read_back_$(2).log 2>&1
	@if grep -qi 'warning\|error' $(1)/read_back_$(2).log || ! grep -q '^pins [1-9]' $(1)/read_back_$(2).log; then \
	  cat $(1)/read_back_$(2).log; echo "pfe_$(2).lib: read back failed"; exit 1; fi
endef

# pk_valid's early and late clock-to-output per corner, at the first entry
# of each rd_clk table; the netlist's ports against the LEF's pins and the table's
# rows.
define HANDOFF_CHECK_SCRIPT
import re, sys
folder, count = sys.argv[1], int(sys.argv[2])
faults = []

delays = {}
for corner in ("slow", "typ", "fast"):
    text = open(f"{folder}/pfe_{corner}.lib").read()
    pin = re.search(r'pin\("pk_valid"\)\s*\{(.*?)\n    \}', text, re.S)
    arcs = re.findall(r'timing\(\) \{(.*?)\n      \}', pin.group(1), re.S) if pin else []
    for arc in arcs:
        rise = re.search(r'cell_rise\(\w+\) \{\s*values\("([0-9.]+)', arc)
        if 'related_pin : "rd_clk"' in arc and rise:
            delays[corner, "early" if "sdf_cond" in arc else "late"] = float(rise.group(1))
    for bound in ("early", "late"):
        if (corner, bound) not in delays:
            faults.append(f"pfe_{corner}.lib: no {bound} rd_clk to pk_valid arc")
        else:
            print(f"pk_valid clock-to-output {corner} {bound} {delays[corner, bound]:.3f} ns")
for bound in ("early", "late"):
    values = [delays.get((corner, bound)) for corner in ("fast", "typ", "slow")]
    if None not in values and not values[0] < values[1] < values[2]:
        faults.append(f"pk_valid {bound} clock-to-output not ordered fast < typ < slow")

ports = set()
header = open(f"{folder}/pfe.v").read().split(");", 1)[1]
for direction, msb, lsb, name in re.findall(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);', header, re.M):
    if msb:
        ports |= {f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)}
    else:
        ports.add(name)
if len(ports) != count:
    faults.append(f"pfe.v: {len(ports)} ports, expected {count}")

lef = re.findall(r'^[ \t]*PIN (\S+)[ \t]*\n(.*?)^[ \t]*END \1[ \t]*\n', open(f"{folder}/pfe.lef").read(), re.M | re.S)
signals = {name for name, body in lef if not re.search(r'USE (POWER|GROUND)', body)}
for name in sorted(ports - signals):
    faults.append(f"pfe.lef: no pin {name}")
for name in sorted(signals - ports):
    faults.append(f"pfe.lef: pin {name} is no port")

rows = open(f"{folder}/pfe_pins.csv").read().splitlines()
if rows[0] != "pin,direction,edge,layer,x,y":
    faults.append("pfe_pins.csv: header differs")
table = [row.split(",") for row in rows[1:]]
if len(table) != count:
    faults.append(f"pfe_pins.csv: {len(table)} rows, expected {count}")
if {row[0] for row in table} != ports:
    faults.append("pfe_pins.csv: pins differ from the ports")

print(f"ports {len(ports)}, LEF signal pins {len(signals)}, table rows {len(table)}")
for fault in faults:
    print("fault:", fault)
sys.exit(1 if faults else 0)
endef
export HANDOFF_CHECK_SCRIPT

handoff-check: handoff
	$(call handoff_read_back,$(HANDOFF_DIR),slow)
	$(call handoff_read_back,$(HANDOFF_DIR),typ)
	$(call handoff_read_back,$(HANDOFF_DIR),fast)
	python3 -c "$$HANDOFF_CHECK_SCRIPT" $(HANDOFF_DIR) $(HANDOFF_PORT_COUNT)

# The same check on a copy with faults: the fast model swapped for the
# slow one, a LEF pin renamed and a table row dropped. It passes only when
# the check fails and names each fault.
HANDOFF_BAD    := $(HANDOFF_DIR)/bad_case

handoff-check-fails: handoff
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_DIR)/pfe_slow.lib $(HANDOFF_DIR)/pfe_typ.lib $(HANDOFF_DIR)/pfe.v $(HANDOFF_BAD)/
	sed 's/pfe_slow/pfe_fast/' $(HANDOFF_DIR)/pfe_slow.lib > $(HANDOFF_BAD)/pfe_fast.lib
	sed 's/^\(\s*\(PIN\|END\)\) pk_valid\s*$$/\1 pk_valid_x/' $(HANDOFF_DIR)/pfe.lef > $(HANDOFF_BAD)/pfe.lef
	sed '/^scan_en,/d' $(HANDOFF_DIR)/pfe_pins.csv > $(HANDOFF_BAD)/pfe_pins.csv
	@if python3 -c "$$HANDOFF_CHECK_SCRIPT" $(HANDOFF_BAD) $(HANDOFF_PORT_COUNT) > $(HANDOFF_BAD)/check.txt 2>&1; then \
	  cat $(HANDOFF_BAD)/check.txt; echo "$@: the check passed views with faults"; exit 1; fi
	@cat $(HANDOFF_BAD)/check.txt
	@for expected in 'late clock-to-output not ordered' 'no pin pk_valid' 'pin pk_valid_x is no port' \
	                 'pfe_pins.csv: 239 rows' 'pfe_pins.csv: pins differ'; do \
	  grep -qF -- "$$expected" $(HANDOFF_BAD)/check.txt || { echo "not reported: $$expected"; exit 1; }; done
