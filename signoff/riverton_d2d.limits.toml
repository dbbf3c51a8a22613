# ----------------------------------------------------------------------------
# riverton_d2d.limits.toml    Specification limits for the riverton_d2d block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"

# Planned size is about 37,000 placed cells; this is twice that, as a ceiling.
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "clk_ltx"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# 50 MHz plus 300 ppm
[[timing.clock]]
name           = "clk_lrx"
modes          = ["func"]
period_ns      = 19.994
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "clk_apb"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift at 20 MHz on one test clock
[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

# PHY windows are given at the block's pins.
[[timing.port]]
name     = "phy_rx_*"
modes    = ["func"]
input_ns = [1.0, 9.0]
against  = "pin"

[[timing.port]]
name      = "phy_tx_*"
modes     = ["func"]
output_ns = [-1.0, 8.0]
against   = "pin"

[[timing.port]]
name      = "fab_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Port drivers and loads, every mode
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "phy_*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name    = ["fab_*", "apb_*", "rst_n", "test_mode", "scan_*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name    = "clk_*"
driver  = "sky130_fd_sc_hd__clkbuf_8"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# One flit per three link cycles is eight words per nine core cycles.
[[goal]]
figure = "bench_words_per_kcycle"
min    = 888

[[goal]]
figure = "bench_resend_link_cycles"
max    = 16

# Outline at RTL freeze: 1.6:1 at 45% starting utilization, a core of
# 3,364.44 by 2,105.28 um in a die of 3,399.40 by 2,127.04 um.
[[goal]]
figure = "die_area_um2"
max    = 7231000
