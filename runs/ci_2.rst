=======================================================
Run ci_2: CI in a Fresh Clone on the Frozen RTL
=======================================================

``.ci/run`` was run in a fresh clone of commit 2bb3f25, with an empty
HOME and CI set, at the lowest scheduling priority beside a routing run.
It ended with exit code 0 after 32 minutes.

The function part, ``signoff run --only lock,design,bench,coverage,mutants``
on 8 threads, passed every check, as the next lines from its log show.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        18 of 18 items passed, 416 s
  PASS  coverage     3 of 3 items passed, 418 s
  PASS  mutants      2 of 2 items passed, 1078 s

The flow part took the CI variant through global placement. The flow
check, the floorplan check and the triplication count passed, and
``signoff run --early`` on the placed database ended PARTIAL with its five
checks passed. The floorplan check read a utilization of 44.94% against
the target of 45% and a core of 3,364.44 by 2,105.28 um.

The mutant survivors of this run are listed in the README.

Run ci_3 repeated ``.ci/run`` in a fresh clone of commit b20823a, after
the sign-off configuration gained its crossing, allow and retimed entries
and the bench its last tests. It ended with exit code 0 after 30 minutes,
with lock, design, bench, coverage and mutants passed and the flow, floorplan
and triplication checks passed on the CI placement.
