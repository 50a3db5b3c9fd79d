# ---------------------------------------------------------------------------
# pfe.limits.toml  Specification limits of the peak finder engine
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                        # 32,000 placed instances planned, ceiling at twice that

[limits]
ir_drop_pct = 3.0                    # static drop on each rail

[routing]
top_layer        = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"       # TopMetal2 belongs to the chip

# ---------------------------------------------------------------------------
# Clocks, functional mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.143               # 140 MHz core
uncertainty_ns = [0.05, 0.214]       # hold 50 ps, setup 3% of the period

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 14.286              # 70 MHz, divided from clk outside the block
uncertainty_ns = [0.05, 0.429]

[[timing.clock]]
name           = ["rd_clk"]
modes          = ["func"]
period_ns      = 10.0                # 100 MHz readout, asynchronous
uncertainty_ns = [0.05, 0.300]

# ---------------------------------------------------------------------------
# Clocks, scan shift mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk", "axi_clk", "rd_clk"]
modes          = ["shift"]
period_ns      = 40.0                # 25 MHz shift on every clock port
uncertainty_ns = [0.05, 1.2]

# ---------------------------------------------------------------------------
# Port budgets, functional mode
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 3.2]               # pixel data, valid, sof, eor: 45% of clk
output_ns = [0.0, 2.5]               # pix_ready: 35% of clk

[[timing.port]]
name      = ["pk_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]               # pk_ready: 40% of rd_clk
output_ns = [0.0, 4.0]               # pk_data, pk_valid: 40% of rd_clk

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 7.1]
output_ns = [0.0, 7.1]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_frame_cycles"        # one 1024 x 512 frame offered a beat every cycle
max    = 280000                      # 500 frames/s at 140 MHz

[[goal]]
figure = "die_area_um2"              # outline frozen at RTL freeze: 2,934.24 x 994.14 um,
min    = 2917000                     # 48% starting utilization in a 3:1 core
max    = 2917100
