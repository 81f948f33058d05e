Time of the CI run
==================

The CI run (``make -k -j2 ci THREADS=4``, called by .ci/run) has two
branches that run side by side: the sign-off bench items and the flow
through global placement with its checks. Its aim is 20 minutes.

1. Measured parts
-----------------

Each part was timed on a fresh clone of commit 994cf61 with an empty build
folder, at four threads, as CI runs them. The machine ran a twelve-thread
placement run of the same block and a clock tree run at the same time, so
the times are upper bounds. The bench branch failed its design item at that
commit (a system task in the synchroniser wrapper, since removed), which
does not change its time.

============================================  =========  ==========
Part                                          Time (s)   Branch
============================================  =========  ==========
``signoff run --only lock,design,bench,``     516        bench
``coverage,mutants``
Synthesis                                     104        flow
Floorplan, scan swap, power grid              72         flow
Global placement, scan stitching, spares      412        flow
``check-placed`` and its bad input            33         flow
``signoff run --early``                       64         flow
``check-floorplan`` and its bad input         18         flow
Whole run (the longer branch)                 703        \-
============================================  =========  ==========

The flow branch (703 s) is the longer one. Inside the bench branch, the
bench takes about 358 s, coverage 407 s and mutants 514 s, measured from
the start of the sign-off run, since the command runs them side by side.

2. Result
---------

The run takes 11.7 minutes against the aim of 20, with every required
check in it (lock, design, bench, mutants, coverage, the flow through
global placement, the early sign-off run, and the floorplan and scan
checks). Nothing was dropped. The earlier figure of 23 to 34 minutes was
measured with a routing run beside it.

3. Run on the closing commit
----------------------------

.ci/run itself, on a fresh clone of commit 569c4d3 with an empty HOME and
build folder, passed in 8 minutes 45 seconds (wall clock), with the
project's checks of sign-off run 5 running beside it. The bench items
passed (design 14 of 14, bench 15 of 15, coverage, mutants), the floorplan
check passed with no failure, and its bad input failed on eight items.


4. Run on the release records
-----------------------------

.ci/run on a fresh clone of commit 1373c05 (release 1.0 and its records),
with an empty HOME and build folder, passed in 8 minutes 25 seconds (wall
clock) on an otherwise idle machine. Its early sign-off ended in SIGNOFF
PARTIAL with every check that it ran passing, as intended for CI.


5. Run beside a release build
-----------------------------

.ci/run on a fresh clone of commit fec045a, with an empty HOME and build
folder, passed in 13 minutes 42 seconds (wall clock) while the release
build of commit 06132d0 ran the ECO's detailed route on twelve threads
beside it. Its early sign-off ended in SIGNOFF PARTIAL with every check
that it ran passing.


6. Run on the records of release 1.2
------------------------------------

.ci/run on a fresh clone of commit a76a204, with an empty HOME and build
folder, passed in 11 minutes 18 seconds (wall clock) while the release
build of commit 3048eee ran synthesis on twelve threads beside it. The two
commits differ in documents only. The sign-off bench items ended as below,
and the early sign-off in SIGNOFF PARTIAL with every check that it ran
passing.

::

    PASS  bench        15 of 15 items passed, 435 s
    PASS  coverage     3 of 3 items passed, 445 s
    PASS  mutants      2 of 2 items passed, 544 s
    PASS  sdc          21 of 21 items passed, 67 s


7. Run on the reset repair
--------------------------

.ci/run on a fresh clone of commit 51871db, with an empty HOME and build
folder, passed in 12 minutes 9 seconds (wall clock). It ran at the lowest
priority while the release build of commit f6aa0ba ran detailed routing on
twelve threads beside it. The flow inputs, the RTL and the bench of the two
commits are the same. The bench now has twelve runs, reset_edge among them.

::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 602 s
    PASS  coverage     3 of 3 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 727 s
    PASS  sdc          21 of 21 items passed, 91 s


8. Run on the commit of release 1.3
-----------------------------------

.ci/run on a fresh clone of commit ff4a10e, with an empty HOME and build
folder, passed in 13 minutes 5 seconds (785 s, wall clock). It ran at the
lowest priority while the release build of the same commit ran synthesis
and placement on twelve threads beside it (sign-off command 1.6d).

::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 638 s
    PASS  coverage     3 of 3 items passed, 655 s
    PASS  mutants      2 of 2 items passed, 772 s
    PASS  sdc          21 of 21 items passed, 97 s
