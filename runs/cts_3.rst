=======================================================
Run cts_3: Scan Enable Repaired After the Tree
=======================================================

Sign-off of run flow_6 found 243 pins over the 1.5 ns slew limit at ss,
the worst at the SCE pins of the SRAM clock gates (2.275 ns). The tree
hook moves every clock gate to its clock pin after the placement repair
has buffered scan_en, and the repair after the tree read the constraints
with scan_en under its case analysis, so it left the longer wires alone.
The tree hook now frees scan_en and test_mode for its repair_design and
holds them again before the timing repair.

The tree stage was run again on run flow_6's placement, in the variant
``cts3``, with the flow of this change. The repair found 46 slew misses
and inserted 50 buffers in 38 nets. The next table compares the slew at
every scan flip-flop and clock gate SCE pin at ss, with placement
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - flow_6 tree
     - cts_3 tree
   * - Worst SCE slew at ss (ns)
     - 1.910
     - 1.136
   * - SCE pins over 1.5 ns (of 6,803)
     - 5
     - 0

Setup at ss (+0.552 ns), hold at ff (+0.246 ns) and every clock tree
figure were the same as run flow_6's after the tree. The run was not
routed, so the routed slew, which read 2.275 ns where placement read
1.910, is not known for it, and the 10 load misses of sign-off were not
examined.
