# ----------------------------------------------------------------------------
# eco_names.tcl    Backslashes taken out of hook-made names
# ----------------------------------------------------------------------------

# The placement hook of run flow_6 named its SRAM pin buffers and nets after
# the escaped instance names, backslashes included, and the flow's SPEF
# writer then gave lines that no reader parses. Only names made by the hook
# carry a backslash outside an escaped bracket.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[regexp {^sram_buffer_|_pin$|_load$} $name] && [string first \\ $name] >= 0} {
    $net rename [string map {\\ {}} $name]
    incr renamed
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match sram_buffer_* $name] && [string first \\ $name] >= 0} {
    $inst rename [string map {\\ {}} $name]
    incr renamed
  }
}
puts "Names without backslashes: $renamed"

# The clock tree hook gave some nets the names of instances. The SPEF name
# map then holds one name twice, and the reader loses the instance's pins.
set block [ord::get_db_block]
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr clashes
  }
}
puts "Nets renamed apart from instances: $clashes"
