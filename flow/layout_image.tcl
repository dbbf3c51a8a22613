# ----------------------------------------------------------------------------
# layout_image.tcl    PNG picture of a layout database
# ----------------------------------------------------------------------------

# Usage: openroad -exit flow/layout_image.tcl, with LAYOUT_ODB and
# LAYOUT_IMAGE in the environment. The GUI cannot draw without a display
# here, so the database goes to DEF and KLayout draws it.
read_db $::env(LAYOUT_ODB)

set def [file rootname $::env(LAYOUT_IMAGE)].def
write_def $def

set lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend blocks [$master getName] }
  }
}
foreach name [lsort -unique $blocks] {
  lappend lefs [file dirname [file normalize [info script]]]/../build/flow/views/$name.lef
}

exec klayout -zz -r [file dirname [info script]]/layout_image.py \
  -rd layout=$def -rd lefs=[join $lefs ,] -rd image=$::env(LAYOUT_IMAGE) \
  -rd layers=$::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp
file delete $def
