# ----------------------------------------------------------------------------
# sram_views.tcl    Run-time Liberty and LEF copies of the SRAM macro
# ----------------------------------------------------------------------------

# Usage: tclsh flow/sram_views.tcl OUTPUT_DIRECTORY
set macro     sky130_sram_2kbyte_1rw1r_32x512_8
set kit       $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set output    [lindex $argv 0]
file mkdir $output

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The address buses and the write mask carry a 0.04 ns max_transition that
# no sky130hd cell meets at ss, which stops repair_design. The copy raises it
# to 0.5 ns, the view's own default limit. The SDC cannot name pins in
# set_max_transition, so its design-wide limit is what sign-off holds these
# pins to.
set pin_limit 0.5
set liberty [read_file $kit/lib/${macro}_TT_1p8V_25C.lib]
set replaced [regsub -all -line {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $liberty "\\1$pin_limit\\2" liberty]
if {$replaced != 3} {
  error "expected 3 max_transition lines of 0.04 ns (addr0, addr1, wmask0), found $replaced"
}
write_file $output/${macro}_TT_1p8V_25C.lib $liberty

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# The LEF carries no antenna figures, so the router would not protect the
# nets into the macro. Every input pin gets a gate area for antenna repair.
set lef_lines {}
set pin_name ""
set added 0
foreach line [split [read_file $kit/lef/$macro.lef] \n] {
  lappend lef_lines $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} continue
  if {$pin_name ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    lappend lef_lines "      ANTENNAGATEAREA 0.06 ;"
    incr added
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin_name} {
    set pin_name ""
  }
}
if {$added != 59} {
  error "expected 59 input pins on $macro, found $added"
}
write_file $output/$macro.lef [join $lef_lines \n]
