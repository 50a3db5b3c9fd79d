# ---------------------------------------------------------------------------
# pfe_d0.limits.toml  Specification limits of the 2048 x 256 derivative, 175 MHz
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 70000                        # about 35,000 placed instances (C0 and a larger seed table), ceiling at twice that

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
period_ns      = 5.714               # 175 MHz core, 625 frames/s of 2048 x 256
uncertainty_ns = [0.05, 0.171]       # hold 50 ps, setup 3% of the period

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 11.429              # 87.5 MHz, divided from clk outside the block
uncertainty_ns = [0.05, 0.343]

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

# The neighbours' output and input times do not shrink with the period,
# so the budgets stay those of the 140 MHz grade in nanoseconds.

[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 3.2]               # pixel data, valid, sof, eor
output_ns = [0.0, 2.5]               # pix_ready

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
figure = "bench_frame_cycles"        # one 2048 x 256 frame offered a beat every cycle
max    = 280000                      # 625 frames/s at 175 MHz

# The derivative's outline follows from its own starting utilization and is
# frozen with its RTL, so it is held by the project's target check.
