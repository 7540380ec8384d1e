Test suite on a clean clone (C1)
================================

``.ci/run`` ran in a fresh clone at commit 9bf1521 with an empty ``HOME``,
while two flow runs and a sign-off run shared the machine. Both halves of
``make test`` exited 0 in 21 min 54 s. The function half (model tests, vector
and table checks, four-state reset check, then ``signoff run --only
lock,design,bench,coverage,mutants -j 8``) took most of the time: bench 401 s,
coverage 462 s and mutants 1,290 s, which is open at 23 of 30 and listed in
``signoff/pending``. The flow half (partition through detailed placement with
``check_placed.tcl`` and ``check_floorplan.py``, three abstracts of the placed
partition, synthesis of the top, and ``signoff run --early`` on both levels)
ended well before it, both early runs giving SIGNOFF PARTIAL with every judged
item passed. An earlier clone at 86fc3e3 took 23 min 33 s under similar load,
and the function half alone took 14 min 43 s at 6 cores on a less loaded
machine.

Run C3 ran ``.ci/run`` in a fresh clone at commit 7eb5ad5 with an empty
``HOME`` and ``FLOW_CORES=3 SIGNOFF_CORES=3``, while the top's routing and the
partition's sign-off run shared the machine. Both halves of ``make test``
exited 0 in 60 min 59 s: bench 18 of 18, coverage passed, and mutants open at
23 of 30 at the top as listed in ``signoff/pending``. The time says nothing of
an unloaded machine at the default of 8 cores a half.


Run C4 ran ``bash .ci/run`` with ``CI=true`` in a fresh clone of commit
7605771, with the machine's environment but no ``HOME``, at the defaults:
the flow half at 8 cores and, since that commit, the function half at 12
(``TEST_SIGNOFF_CORES``), while the last measurements of release 1.0's
``make signoff`` (flat IR, the pattern replay, the top's shift simulation)
shared the machine on two to four threads. Both halves of ``make test``
exited 0 and ``.ci/run`` ended after 801 s (13 min 21 s): bench 460 s,
coverage 513 s and mutants 782 s, open at 23 of 30 as listed in
``signoff/pending``; the flow half's early runs gave SIGNOFF PARTIAL with
every judged item passed. The landing CI runs before it, at 8 cores a half
on an otherwise idle machine, took 1,867 to 2,200 s including the package
install. A run of ``make test`` on this machine without ``.ci/run`` failed
in its model tests (no pytest module), which ``.ci/run`` installs first.

Run C5 repeated C4 on commit afeedb4 (the same ``make test``) on an idle
machine: ``.ci/run`` passed in 801 s again (bench 469 s, coverage 521 s,
mutants 781 s, open at 23 of 30), so the suite's time is set by its own
simulations and not by the load that C4 shared the machine with.

Run C6 ran ``.ci/run`` on a clean clone of commit 6fc754a with an empty
environment but for PATH and the kit and flow variables, on an otherwise
idle machine. ``make test`` now also runs the stuck-at engine's self-check
(``make atpg-self-check``: a small netlist with 22 known faults, a wrong
list of classes and patterns of other netlists, both refused), and
``.ci/run`` installs g++ where it is missing. Both halves exited 0 and
``.ci/run`` ended after 684 s (11:22:03 to 11:33:27 UTC), ATPG SELF-CHECK
PASS among them; mutants stay open at 23 of 30.
