# ----------------------------------------------------------------------------
# riverton_d2d_func.sdc    Functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_lrx is 50 MHz plus the partner's 300 ppm offset
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_ltx  -period 20.000 [get_ports clk_ltx]
create_clock -name clk_lrx  -period 19.994 [get_ports clk_lrx]
create_clock -name clk_apb  -period 40.000 [get_ports clk_apb]

# Setup uncertainty is 3% of each period
set_clock_uncertainty -setup 0.400 [get_clocks clk_core]
set_clock_uncertainty -setup 0.600 [get_clocks clk_ltx]
set_clock_uncertainty -setup 0.600 [get_clocks clk_lrx]
set_clock_uncertainty -setup 1.200 [get_clocks clk_apb]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_ltx clk_lrx clk_apb}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are held low by the chip's test controller
# outside scan shift, so the clock gates' test enables and the domain reset
# overrides are inactive.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays and its setup checks get
# 10%.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# Design-wide slew limit at the library's own 1.5 ns. It also binds the
# SRAM address and write mask pins, whose 0.04 ns Liberty limit is met by no
# sky130hd cell at ss. A tighter limit on those pins alone cannot be set
# here, since set_max_transition takes only the design, ports and clocks; the
# flow's run-time copy of the SRAM view holds them to 0.5 ns instead. On the
# placed design a 1.0 ns limit took 5,987 repair buffers and 1.5 ns took 3,080.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set phy_ports   [get_ports {phy_tx_* phy_rx_*}]
set other_ports [get_ports {fab_* apb_* rst_n test_mode scan_*}]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_ltx clk_lrx clk_apb}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $phy_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X $other_ports
set_load 0.020 $phy_ports
set_load 0.030 $other_ports

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core: fabric
# ----------------------------------------------------------------------------

# Timed from the mean clock arrival at the port registers, since the chip's
# tree is balanced to the block's.
set core_outside [at_mean_arrival clk_core]
set fabric_in    [get_ports {fab_in_data* fab_in_valid fab_out_ready}]
set fabric_out   [get_ports {fab_in_ready fab_out_data* fab_out_valid}]

set_input_delay  {*}$core_outside -max 6.0 $fabric_in
set_input_delay  {*}$core_outside -min 0.0 $fabric_in
set_output_delay {*}$core_outside -max 6.0 $fabric_out
set_output_delay {*}$core_outside -min 0.0 $fabric_out

# ----------------------------------------------------------------------------
# clk_ltx: PHY transmit
# ----------------------------------------------------------------------------

# 8.0 ns setup and 1.0 ns hold at the pins, against the clock at its pin
set phy_transmit [get_ports {phy_tx_data* phy_tx_start phy_tx_valid}]

set_output_delay -clock clk_ltx -max  8.0 $phy_transmit
set_output_delay -clock clk_ltx -min -1.0 $phy_transmit

# ----------------------------------------------------------------------------
# clk_lrx: PHY receive
# ----------------------------------------------------------------------------

# Data valid 1.0 to 9.0 ns after the edge at the clk_lrx pin
set phy_receive [get_ports {phy_rx_data* phy_rx_start phy_rx_valid}]

set_input_delay -clock clk_lrx -max 9.0 $phy_receive
set_input_delay -clock clk_lrx -min 1.0 $phy_receive

# ----------------------------------------------------------------------------
# clk_apb: APB
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival clk_apb]
set apb_in      [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_out     [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

set_input_delay  {*}$apb_outside -max 20.0 $apb_in
set_input_delay  {*}$apb_outside -min  0.0 $apb_in
set_output_delay {*}$apb_outside -max 20.0 $apb_out
set_output_delay {*}$apb_outside -min  0.0 $apb_out

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and released through each domain's voted
# synchronizer. Its assertion must reach every register it clears within one
# core period, so that a reset shorter than that is never seen in part.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
# The release is synchronized in each domain, so there is no hold relation.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing is a Gray pointer, a dual-clock FIFO, a toggle or held data
# behind a synchronized qualifier. Each is bounded by the shorter of its two
# periods: a Gray word's bits then reach the first synchronizer stage less
# than one source period apart, and held data settles in less than one
# receiving period before its qualifier can pass the synchronizer. The
# receiving synchronizer or qualifier sets the hold relation, so hold is not
# checked across.

# Into clk_core, bounded by the core period
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks {clk_ltx clk_lrx clk_apb}] -to [get_clocks clk_core]
# Hold across into clk_core, see above
set_false_path -hold -from [get_clocks {clk_ltx clk_lrx clk_apb}] -to [get_clocks clk_core]

# Into clk_ltx from the core, bounded by the core period
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ltx]
# Into clk_ltx from the receive side, bounded by the clk_lrx period
set_max_delay 19.994 -ignore_clock_latency -from [get_clocks clk_lrx] -to [get_clocks clk_ltx]
# Into clk_ltx from APB, bounded by the clk_ltx period
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_ltx]
# Hold across into clk_ltx, see above
set_false_path -hold -from [get_clocks {clk_core clk_lrx clk_apb}] -to [get_clocks clk_ltx]

# Into clk_lrx from the core, bounded by the core period
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lrx]
# Into clk_lrx from the transmit side and APB, bounded by the clk_lrx period
set_max_delay 19.994 -ignore_clock_latency -from [get_clocks {clk_ltx clk_apb}] -to [get_clocks clk_lrx]
# Hold across into clk_lrx, see above
set_false_path -hold -from [get_clocks {clk_core clk_ltx clk_apb}] -to [get_clocks clk_lrx]

# Into clk_apb from the core, bounded by the core period
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Into clk_apb from the transmit side, bounded by the clk_ltx period
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks clk_ltx] -to [get_clocks clk_apb]
# Into clk_apb from the receive side, bounded by the clk_lrx period
set_max_delay 19.994 -ignore_clock_latency -from [get_clocks clk_lrx] -to [get_clocks clk_apb]
# Hold across into clk_apb, see above
set_false_path -hold -from [get_clocks {clk_core clk_ltx clk_lrx}] -to [get_clocks clk_apb]
