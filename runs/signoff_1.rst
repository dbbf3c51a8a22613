=========================================================
Run signoff_1: First Whole Sign-off Run, on Run flow_4
=========================================================

1 Run
=====

``signoff run signoff/riverton_d2d.toml`` was run whole, in modes func
and shift at ss, tt and ff, on the files of run flow_4 (RTL of commit
8fa5f22, routed to GDS in the flow variant ``orient``, commit 1e3341f for
the flow). It took 52 minutes, most of it in the DRC deck. The verdict
was:

::

  SIGNOFF FAIL riverton_d2d (not signed off): 22 passed; failed: rtl,
  structure, crossings, antenna, slack, clocks, electrical, record;
  not applicable: frozen, rebuilt, levels, faults

The RTL sources in the work tree were changed while the run was in
progress, toward the model decisions of the specification, section 5.7.
The checks that read the RTL (bench, coverage, mutants, gatesim and rtl)
therefore read a mix of old and new sources, and their results are not
counted for either version. The rtl check's differences lie in exactly
the registers of the changed units (domain_control, the NAK FIFOs and
tx_framer), which fits that cause. The layout, timing and deck checks read
only the files of run flow_4 and stand.

2 Results
=========

The checks that passed, and the time each took, are given in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Result
     - Note
   * - placement, macros, grid, routing
     - pass
     - legal placement, SRAMs on the grid, no open or short
   * - drc
     - pass (3,132 s)
     - density was not checked; SRAM insides are black boxes
   * - lvs
     - pass (1,838 s)
     - SRAMs are black boxes
   * - power, ir
     - pass
     - 102.7 mW on the workload; static drop with ideal supplies
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - size, equiv
     - pass
     - 33,212 synthesized cells; final netlist equal to the synthesized
       one with scan_en = 0

The failures, with the tool's own lines, are these.

::

  fail setup/func/ss_100C_1v60: -0.26443 ns (at least 0), fab_in_valid to
       u_tx_packer.write_payload[65]$_DFFE_PP_/D; 84 of 15276 endpoints miss
  fail output_hold/shift/ff_n40C_1v95: -0.014563 ns (at least 0),
       u_apb_registers.prdata[1]$_DFFE_PN0P_/Q to apb_prdata[1]
  fail slew/func/ss_100C_1v60: 719 pins over; worst _42645_/A 3.33 ns (at most 1.5)
  fail capacitance/func/tt_025C_1v80: 11 pins over; worst
       u_reorder.bank[1].u_sram.u_macro/dout0[6] 33.53 fF (at most 27.56)
  fail port_buffers: 7 ports meet logic with no buffer or pad between:
       scan_in[2], scan_in[6], scan_in[7], scan_out[0], scan_out[2] and 2 more
  fail slew/func/tt_025C_1v80: 500.34 ps (at most 150),
       u_reorder.bank[0].u_sram.read_data0[27]$_DFF_P_/CLK; 79 of 6942 pins over
  fail nets: 6 nets break an antenna rule: net10277 on met4 at
       u_replay.bank[0].u_sram.u_macro/csb0 (ratio 15063.73, at most 12515.48)
  fail constant_output: 12 constant outputs not listed under [[allow]]
  fail unread_input: 18 unread inputs not listed under [[allow]]
  fail unlisted/func: 1396 crossings with no [[crossing]] entry

3 Causes and Fixes
==================

The ss slew misses start at test_mode. Its port net reaches every reset
synchronizer and the clock gates' test logic, and is held by case analysis
in both modes, so the flow's repair left it unbuffered (3.33 ns). The
placement hook now frees test_mode for the repair, as it already did for
scan_en. The rest of the slew misses and all the capacitance misses are on
SRAM pins. Long wires reach the din and addr pins, and the dout pins drive
wires beyond the macro's 27.56 fF limit. The same long met4 wires into six
SRAM inputs broke the antenna rule, although diodes stand beside the pins.
The placement hook now puts a buffer beside every SRAM signal pin, just
outside the halo.

Scan ports are buffered by the flow before the chains are stitched, when
scan_in is still unread and scan_out is tied off, so they were missed. The
placement hook now buffers them after stitching.

Routed timing at ss with maximum RC was 0.29 ns worse than the flow's own
estimate (+0.024 ns), on the fabric input path into the packer's payload
enables, and routed slews and loads grew past their estimates. Every repair
now keeps a setup margin of 0.3 ns and a slew and load margin of 20%. The
hold margin of 0.25 ns, set after run flow_4, covers the shift-mode output
hold miss of 0.015 ns.

The clock slew misses at tt are the SRAM port register groups of the
reorder buffer, whose leaf nets are driven weakly, and belong to the clock
tree work. The structure and crossing misses are missing entries in the
sign-off configuration. They are listed once the netlist of the changed RTL
exists, since the new RTL adds counters and synchronizers. The record
check needs a first ``--record`` run, which waits for figures worth
keeping.

4 Not Run or Not Checked
========================

- The bench, coverage, mutants, gatesim and rtl results of this run are not
  counted, for the reason given in section 1.
- DRC density was not checked by sign-off. The SRAM macros were not checked
  inside, by DRC or LVS.
- Timing through the SRAMs rests on their typical-only views.
