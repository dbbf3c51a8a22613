// ----------------------------------------------------------------------------
// power_coverage.vlt    Toggle counts on netlist cell pins only
// ----------------------------------------------------------------------------

`verilator_config

coverage_off -file "*/riverton_d2d_tb.sv"
coverage_off -file "*/reference_model.sv"
coverage_off -file "*/riverton_pkg.sv"
coverage_off -file "*/power_stop.sv"
