# ----------------------------------------------------------------------------
# riverton_d2d_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The chip's test controller drives all four clock pins from one 20 MHz
# tester clock.
create_clock -name clk_scan -period 50.000 [get_ports {clk_core clk_ltx clk_lrx clk_apb}]

# Setup uncertainty is 3% of the period
set_clock_uncertainty -setup 1.500 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.050 [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift selects the scan path of every register and opens every clock gate
# through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every domain reset inactive during shift.
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n high for the whole of shift.
set_case_analysis 1 [get_ports rst_n]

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
# clk_scan: scan and functional ports
# ----------------------------------------------------------------------------

# The tester drives and strobes every port on the test clock, with a fifth
# of the period each way for the chip's pads and wiring.
set scan_outside [at_mean_arrival clk_scan]
set inputs  [get_ports {scan_in* phy_rx_* fab_in_data* fab_in_valid fab_out_ready apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set outputs [get_ports {scan_out* phy_tx_* fab_in_ready fab_out_data* fab_out_valid apb_prdata* apb_pready apb_pslverr apb_irq}]

set_input_delay  {*}$scan_outside -max 10.0 $inputs
set_input_delay  {*}$scan_outside -min  0.0 $inputs
set_output_delay {*}$scan_outside -max 10.0 $outputs
set_output_delay {*}$scan_outside -min  0.0 $outputs
