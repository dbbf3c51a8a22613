=====================================================
Run eco_1: Antenna and Slew ECO on Run flow_6, Failed
=====================================================

1 Run
=====

``make eco`` copied the routed variant ``base`` of run flow_6 to the
variant ``eco`` and ran ``flow/eco.tcl`` on it, on 8 threads. The script
mended the names, put a buf_6 beside each of the three gates that broke
the antenna rule, ran repair_design with scan_en and test_mode free of
their case analysis, legalized only the new and resized cells, destroyed
the wires of the touched nets and routed again.

2 Result
========

The repair read the design with placement parasitics and found far fewer
misses than sign-off had:

::

  [INFO RSZ-0034] Found 9 slew violations.
  [INFO RSZ-0039] Resized 6 instances.
  [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
  ECO changed cells: 14
  ECO nets routed again: 17

The first detailed route stopped on a pin without an access point on a
net that had not been touched:

::

  [ERROR DRT-1231] Pin u_tracker_tx.u_sent.copy_b\[19\]$_DFF_PN0_/RESET_B
  does not have access point

The script now reads the pin from its log, destroys that net's wires too
and routes again. The second route started from the guides of every net,
not from the routed database, and ended after 64 iterations with 149
violations and 62 antenna nets, against 0 and 3 before:

::

  [INFO DRT-0199]   Number of violations = 30574.
  [INFO DRT-0199]   Number of violations = 149.
  [INFO ANT-0002] Found 62 net violations.

The result is worse than its input and was not judged by sign-off. The
sign-off files stay those of the variant ``names`` of run flow_6. The ECO
target no longer copies its results over the sign-off files.

3 What a Next Attempt Needs
===========================

- Each detailed route here rebuilds every net, as the flow's own antenna
  rounds do, so an ECO needs the flow's antenna rounds after it, about an
  hour at this size.
- The repair must read sign-off's extracted parasitics (its SPEF per
  corner) rather than placement estimates, or it misses most of the slew.
- The scan_en slew is better fixed at its cause: the tree hook's repair
  should run with scan_en free, like the placement hook's, so that the
  wires to the moved clock gates are buffered before routing.
