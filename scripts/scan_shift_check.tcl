# ----------------------------------------------------------------------------
# scan_shift_check.tcl    Shift simulation through every scan chain
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/scan_shift_check.tcl DESIGN CHAIN_FILE WORK_DIR
# DESIGN is a database (.odb, written out as a netlist first) or a netlist.
# The netlist runs in Verilator with cell models built by Yosys from the
# kit's typical Liberty; the clock gate, which read_liberty leaves out, and
# the SRAM, which takes no part in shift, get models of their own. All four
# clock pins take one test clock with test_mode, scan_en and rst_n high.
# A pattern fills every chain; each register of the chain file is then read
# and compared with the bit it should hold, and the pattern is shifted out
# and compared at scan_out. Prints PASS or FAIL per chain and exits with 1 on
# any failure, and on any step that cannot run.
if {[llength $argv] != 3} {
  puts "FAIL usage: tclsh scripts/scan_shift_check.tcl DESIGN CHAIN_FILE WORK_DIR"
  exit 2
}
lassign $argv design chain_file work
set project [file dirname [file dirname [file normalize [info script]]]]
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram    sky130_sram_2kbyte_1rw1r_32x512_8
set top     riverton_d2d
file mkdir $work

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

proc run {log args} {
  if {[catch {exec {*}$args >& $log} message]} {
    puts [exec tail -n 20 $log]
    fail "[lindex $args 0] stopped, see $log"
  }
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

foreach path [list $design $chain_file $kit_lib] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {[file extension $design] eq ".odb"} {
  set netlist $work/netlist.v
  write_file $work/write_netlist.tcl "read_db $design\nwrite_verilog $netlist\n"
  run $work/write_netlist.log openroad -no_splash -exit $work/write_netlist.tcl
} else {
  set netlist $design
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains {}
set channel [open $chain_file]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    set current $index
    dict set chains $index [list $clock $length {}]
    continue
  }
  if {![info exists current]} { fail "$chain_file: register before the first chain line" }
  # Database names escape brackets; the netlist's escaped identifiers do not.
  set name [string map {\\ {}} $line]
  set entry [dict get $chains $current]
  lset entry 2 [concat [lindex $entry 2] [list $name]]
  dict set chains $current $entry
}
close $channel
if {[dict size $chains] != 8} { fail "$chain_file holds [dict size $chains] chains, not 8" }
set longest 0
dict for {index entry} $chains {
  lassign $entry clock length names
  if {[llength $names] != $length} { fail "chain $index lists [llength $names] registers, header says $length" }
  set longest [expr {max($longest, $length)}]
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Registers keep the Liberty's functions. The sdlclkp latch is modelled here
# on its Liberty statetable: the enable is latched while CLK is low.
set models $work/cells.v
write_file $work/cells.ys [join [list \
  "read_liberty -ignore_miss_func -ignore_miss_dir $kit_lib" \
  "delete sky130_fd_sc_hd__sdlclkp_*" \
  "write_verilog -noattr $models" ] \n]
run $work/cells.log yosys -q -s $work/cells.ys

set extra_cells {}
foreach drive {1 2 4} {
  append extra_cells "module sky130_fd_sc_hd__sdlclkp_$drive (input CLK, input GATE, input SCE, output GCLK);\n"
  append extra_cells "  reg enable_latched;\n"
  append extra_cells "  always @(CLK or GATE or SCE) if (!CLK) enable_latched = GATE | SCE;\n"
  append extra_cells "  assign GCLK = CLK & enable_latched;\n"
  append extra_cells "endmodule\n\n"
}

# Cells with no signal pins (taps, fill) get empty modules; any other cell
# without a model stops the check.
set defined {}
foreach {- name} [regexp -all -inline -line {^module (\w+)\s*\(} [read [open $models]]] {
  dict set defined $name 1
}
set netlist_text [read [open $netlist]]
foreach master [lsort -unique [regexp -all -inline -line {^\s*sky130_fd_sc_hd__\w+} $netlist_text]] {
  set master [string trim $master]
  if {[dict exists $defined $master] || [string match *sdlclkp* $master]} continue
  if {[regexp -line "^\\s*$master\\s+\\S+\\s*\\(\\s*\\);" $netlist_text] &&
      ![regexp -line "^\\s*$master\\s+\\S+\\s*\\(\\s*\\.\\w" $netlist_text]} {
    append extra_cells "module $master ();\nendmodule\n\n"
  } else {
    fail "no model for $master"
  }
}
write_file $work/extra_cells.v $extra_cells

# The SRAM's outputs stay low; shift never captures them.
set sram_lib $project/build/flow/views/${sram}_TT_1p8V_25C.lib
if {![file readable $sram_lib]} { fail "cannot read $sram_lib (make views)" }
write_file $work/sram.ys "read_liberty -lib $sram_lib\nwrite_verilog -blackboxes -noattr $work/sram_stub.v\n"
run $work/sram.log yosys -q -s $work/sram.ys
set stub [read [open $work/sram_stub.v]]
regsub -all {\(\* blackbox \*\)\n?} $stub {} stub
set outputs {}
foreach {- width name} [regexp -all -inline {output (\[[^\]]+\] )?(\w+);} $stub] {
  lappend outputs "  assign $name = '0;"
}
regsub {endmodule} $stub "[join $outputs \n]\nendmodule" stub
write_file $work/sram_stub.v $stub

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# The top's ports, from the netlist
set text [read [open $netlist]]
if {![regexp "module $top\\s*\\((\[^;\]*)\\);" $text -> port_list]} { fail "no module $top in $netlist" }
set ports {}
foreach {- direction width name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  dict set ports $name [list $direction [string trim $width]]
}
foreach name {clk_core clk_ltx clk_lrx clk_apb rst_n test_mode scan_en scan_in scan_out} {
  if {![dict exists $ports $name]} { fail "the netlist has no port $name" }
}

set cycles [expr {2 * $longest + 4}]
set tb "`timescale 1ns/1ps\n"
append tb "module scan_shift_tb;\n"
append tb "  reg clock = 1'b0;\n"
set connections {}
dict for {name entry} $ports {
  lassign $entry direction width
  if {$name in {clk_core clk_ltx clk_lrx clk_apb}} {
    append tb "  wire $name = clock;\n"
  } elseif {$direction eq "input"} {
    append tb "  reg $width $name = '0;\n"
  } else {
    append tb "  wire $width $name;\n"
  }
  lappend connections [format "    .%s(%s)" $name $name]
}
append tb "  $top dut (\n[join $connections ,\n]\n  );\n\n"
append tb "  reg history \[0:7\]\[0:$cycles-1\];\n"
append tb "  reg \[31:0\] lfsr \[0:7\];\n"
append tb "  integer errors \[0:7\];\n"
append tb "  integer cycle, chain;\n\n"

# Per chain: length, and a task comparing one register with its bit
append tb "  function automatic integer chain_length(input integer index);\n    case (index)\n"
dict for {index entry} $chains {
  append tb "      $index: chain_length = [lindex $entry 1];\n"
}
append tb "      default: chain_length = 0;\n    endcase\n  endfunction\n\n"

append tb "  task automatic compare(input integer index, input integer position, input reg actual);\n"
append tb "    reg expected;\n"
append tb "    expected = history\[index\]\[$longest - 1 - position\];\n"
append tb "    if (actual !== expected) begin\n"
append tb "      if (errors\[index\] < 5) \$display(\"MISMATCH chain %0d position %0d holds %b, expected %b\", index, position, actual, expected);\n"
append tb "      errors\[index\] = errors\[index\] + 1;\n"
append tb "    end\n  endtask\n\n"

append tb "  task automatic compare_registers;\n"
dict for {index entry} $chains {
  set position 0
  foreach name [lindex $entry 2] {
    append tb "    compare($index, $position, dut.\\$name .Q);\n"
    incr position
  }
}
append tb "  endtask\n\n"

append tb {  initial begin
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      errors[chain] = 0;
      lfsr[chain] = 32'h1234_5679 * (chain + 3);
    end
    #10;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      // Drive the next bit and look at every chain's output while the clock is low
      for (chain = 0; chain < 8; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        history[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #5;
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (cycle >= chain_length(chain) && scan_out[chain] !== history[chain][cycle - chain_length(chain)]) begin
          if (errors[chain] < 5) $display("MISMATCH chain %0d scan_out at cycle %0d is %b, expected %b",
            chain, cycle, scan_out[chain], history[chain][cycle - chain_length(chain)]);
          errors[chain] = errors[chain] + 1;
        end
      end
      // Every register holds the bit shifted in its distance ago
      if (cycle == LONGEST) compare_registers();
      clock = 1'b1;
      #10;
      clock = 1'b0;
      #5;
    end
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (errors[chain] == 0) $display("PASS chain %0d: %0d registers shifted in, read and shifted out", chain, chain_length(chain));
      else $display("FAIL chain %0d: %0d mismatches", chain, errors[chain]);
    end
    $display("DONE");
    $finish;
  end
endmodule
}
set tb [string map [list CYCLES $cycles LONGEST $longest] $tb]
write_file $work/scan_shift_tb.v $tb

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

run $work/verilator.log verilator --binary --timing -O1 -j 4 -CFLAGS -O0 --output-split 4000 \
  --output-split-cfuncs 200 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --top-module scan_shift_tb -Mdir $work/obj \
  $work/scan_shift_tb.v $netlist $models $work/extra_cells.v $work/sram_stub.v

if {[catch {exec $work/obj/Vscan_shift_tb >& $work/simulation.log}]} {
  puts [exec tail -n 20 $work/simulation.log]
  fail "the simulation stopped, see $work/simulation.log"
}
set log [read [open $work/simulation.log]]
if {![regexp {\nDONE} $log]} { fail "the simulation did not finish, see $work/simulation.log" }

set failed 0
foreach line [split $log \n] {
  if {[regexp {^(PASS|FAIL|MISMATCH) } $line]} { puts $line }
  if {[regexp {^FAIL } $line]} { set failed 1 }
}
set passed [regexp -all -line {^PASS chain} $log]
if {$passed + $failed == 0 || ($passed != 8 && !$failed)} { fail "found $passed chain verdicts, not 8" }
puts [expr {$failed ? "FAIL scan shift" : "PASS scan shift: 8 chains"}]
exit $failed
