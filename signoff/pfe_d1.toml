# ---------------------------------------------------------------------------
# pfe_d1.toml  Sign-off configuration of silicon revision D1
# ---------------------------------------------------------------------------

include = "signoff/pfe_d0.limits.toml"
design  = "design_d1.json"

# axi_clk is divided from clk outside the block and aligned with it at the pins
related_clocks = [["clk", "axi_clk"]]

# ---------------------------------------------------------------------------
# Flow results
# ---------------------------------------------------------------------------

[vars]
layout  = "build/d1/backend"
netlist = "build/d1/synth/pfe.v"

[files]
synth = "$netlist"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_shift.sdc"]

# ---------------------------------------------------------------------------
# Goals of silicon revision D1
# ---------------------------------------------------------------------------

# Power on the bench's workload at the typical corner and 175 MHz, below
# D0's 70.684 mW and 10.436 mW of release 4.1 (specification, section 15.1)
[[goal]]
figure = "power_mw"
max    = 70.0

[[goal]]
figure = "clock_power_mw"
max    = 10.4

# D0's outline, frozen with D0's RTL: 48.0% of D0's frozen netlist in a 3:1
# core, a die of 3,419.04 x 1,156.68 um
[[goal]]
figure = "die_area_um2"
min    = 3954735.0
max    = 3954736.0

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]             # of the chain's clock, in both modes
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]             # data ports as the scan ports, 16 ns of 40
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n", "rd_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through two-flop synchronizers of its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n", "rd_rst_n"]
modes  = ["shift"]
reason = "in test mode every reset synchronizer passes its port straight to the flops, and the tester holds the resets while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_peak_fifo.write_gray", "u_peak_fifo.read_gray"]
reason = "peak FIFO pointers, Gray coded, one bit changes a cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_peak_fifo.write_request", "u_peak_fifo.read_request",
          "u_peak_fifo.u_write_request_sync.second_stage", "u_peak_fifo.u_read_request_sync.second_stage"]
reason = "peak FIFO reset handshake, requests and their synchronized copies as acknowledges, each held until answered"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# No lockup latch is planned: every chain stays in one clock domain.

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"      # line buffers

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"      # peak FIFO

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The supplies are fed over the TopMetal1 pins by default. Feed points under
# [power] sources follow once the chip gives the bump or pad positions.

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb[2]", "axi_wstrb[3]",
          "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are 32-bit aligned and hold at most 16 bits, so byte offsets and the upper half of a write are ignored"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response of the block is OKAY"
