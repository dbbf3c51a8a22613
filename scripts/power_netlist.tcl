# ----------------------------------------------------------------------------
# power_netlist.tcl    Simulation netlist of the final database
# ----------------------------------------------------------------------------

foreach name {POWER_ODB POWER_NETLIST} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $env(POWER_ODB)

# Physical cells without logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd|decap|diode)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(POWER_NETLIST)
puts "wrote $env(POWER_NETLIST) without [llength $physical] physical cell types"
