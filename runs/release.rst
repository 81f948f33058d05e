Releases of the crsic block
===========================

Release 1.2 is to be made from commit 49323e1. It adds the leakage recovery stage between
the ECO and the final stage (run record *Leakage recovery of the crsic block*), judges the idle
share at SS, TT and FF, and measures sign-off's power and IR drop at SS and
FF as well as at TT. Releases 1.1 and 1.0 are described below it.

1. Release 1.2
--------------

The block of commit 49323e1 was signed off on the main build by sign-off
run 11 (run record *Sign-off runs of the crsic block*, section 11), SIGNOFF PASS with 28 checks passed,
and the project's checks passed. On that build the recovery stage's setup
round ran under commit b25e96e, whose setup round is the same, and its hold
round, swaps and reports ran by hand before the stage's stamp was set. The
release run, `make signoff` from a clean checkout of commit 49323e1 with an
empty build folder and then `signoff run signoff/crsic.toml --release` on
the same build, has not been made, because a clean build with the new stage
takes about three hours and fifteen minutes here. Release runs of commits
1169803 and b25e96e were started and stopped, the first during placement
when the stage's block check was changed, the second during detailed
routing once its hold round was found to stop the stage. Release 1.2 therefore stands on the main build's
sign-off until its release run gives both verdicts.

2. Release 1.1
--------------

Release 1.1 is commit 06132d0. It differs from release 1.0 only in the
ECO's second round, which also slows the registers of short paths to leave
hold margin at FF (run record *Closure run of the crsic block on the fixed outline*, section 11). It was built and
judged from a clean checkout of that commit with an empty build folder on
this machine, on twelve threads, by one `make signoff
SIGNOFF_FLAGS=--record` (14:13 to 17:00 UTC on 2026-12-23, with CI and
sign-off run 10 beside it), which ran every stage from synthesis to the
hand-off views, the sign-off command and the project checks, and then by
`signoff run signoff/crsic.toml --release` on the same checkout and build.
The views' manifest names the database and commit
``v1.0-4-g06132d02a448``.

2.1 Verdicts
~~~~~~~~~~~~

The verdicts of the two runs are listed below.

================================  ==========================================================
Run                               Verdict
================================  ==========================================================
`make signoff`, sign-off command  SIGNOFF PASS crsic: 27 passed; not applicable: lock, frozen,
                                  antenna, rebuilt, levels, faults, record
`make signoff`, project checks    all pass: gating 98.7%, SLVT 13.6%, scan shift, four-state
                                  power-up, idle power 8.03%, Liberty arcs, each bad companion
                                  failing as it should (make exit status 0)
`signoff run --release`           SIGNOFF PASS crsic: 28 passed; not applicable: lock, frozen,
                                  antenna, rebuilt, levels, faults (17:08 to 17:27 UTC)
================================  ==========================================================

Lock is not applicable in a checkout that has no locked limits beside it,
as in CI; the locked copies in signoff/ were compared in the main checkout
by sign-off run 10, which passed it. Record is not applicable in the make,
which wrote the record, and passed in the `--release` run against it. The
runs/signoff.csv that the make wrote equals the one of sign-off run 10. The ECO's hold step chose the same 71 swaps as on
the main build, and every figure of the release run equals those of
sign-off run 10 (run record *Sign-off runs of the crsic block*, section 10).

2.2 Figures
~~~~~~~~~~~

The main figures of the release run are listed below. The per-corner tables
are in the integration notes, section 12.

=========================================  ==================================
Figure                                     Release run
=========================================  ==================================
Setup WNS, SS / TT / FF                    +8.6 / +105.6 / +153.4 ps
Hold WNS, SS / TT / FF                     +9.7 / +9.5 / +6.9 ps
Port-register skew, SS                     42.0 ps (at most 47.05)
Register clock-pin slew, TT                35.7 ps (at most 60)
Cells after synthesis, placed              53,879, 64,212
Standard-cell area                         9,363.9 um2
Power at full load, TT                     47.60 mW (27.83 mW SRAM model)
Static IR drop, VDD / VSS                  1.32% / 0.53%
DRC, LVS                                   0 violations, 7 of 7
Latency, throughput                        1,898 cycles, 1,896 cycles a symbol
=========================================  ==================================

2.3 Deliverables
~~~~~~~~~~~~~~~~

Each hand-off view is written by `make views` into build/views from the
final database that sign-off judged, and build/views/manifest.txt names the
database and commit that it came from.

==========================  ===============================  =========================
View                        File                             Script
==========================  ===============================  =========================
Layout                      crsic.gds                        the flow's final stage
Abstract                    crsic.lef                        flow/views/lef.tcl
Netlist                     crsic.v, crsic_physical.v        flow/views/netlist.tcl
Parasitics, SS / TT / FF    crsic_SS.spef and so on          flow/views/spef.tcl
Timing models               crsic_SS.lib, crsic_TT.lib,      flow/views/liberty.tcl
                            crsic_FF.lib
Constraints                 crsic_func_SS.sdc and so on,     flow/views/sdc.tcl
                            one per mode and corner
Integration notes           doc/integration.rst              \-
==========================  ===============================  =========================

2.4 What stays open
~~~~~~~~~~~~~~~~~~~

Nothing is pending at sign-off. Hold at FF has 6.9 ps of margin inside the
block, and two scan hops stay under the ECO's aim of 8 ps; the top should
time the block flat with its netlist and SPEF. Power and IR drop at SS and
FF rest on the project's own check, and the SRAM has only a typical model.


3. Release 1.0
--------------

Release 1.0 is commit 737dddb, with hold at FF of +0.7 ps. It was built and
judged from a clean checkout of that commit with an empty build folder, on
twelve threads, by one `make signoff` (started 2026-12-23 08:47 UTC) and
then by `signoff run signoff/crsic.toml --release` on the same checkout and
build. Its verdicts are listed below.

================================  ==========================================================
Run                               Verdict
================================  ==========================================================
`make signoff`, sign-off command  SIGNOFF PASS crsic: 28 passed; not applicable: lock, frozen,
                                  antenna, rebuilt, levels, faults
`make signoff`, project checks    all pass: gating 98.7%, SLVT 13.6%, scan shift, four-state
                                  power-up, idle power 8.03%, Liberty arcs, each bad companion
                                  failing as it should (make exit status 0, ended 11:13 UTC)
`signoff run --release`           SIGNOFF PASS crsic: 28 passed; not applicable: lock, frozen,
                                  antenna, rebuilt, levels, faults (11:44 to 12:00 UTC)
================================  ==========================================================

Record compared the run's figures with the runs/signoff.csv of commit
737dddb, which still held run 5's figures, and passed. Every figure of that
release run equals those of sign-off run 9 (run record *Sign-off runs of the crsic block*, section 9):
setup +8.6 / +105.7 / +153.2 ps and hold +6.9 / +6.1 / +0.7 ps at SS / TT /
FF, with the other figures as in release 1.1.
