Releases of the crsic block
===========================

Release 1.3 is commit ff4a10e. It carries the reset repair (run record
*Reset repair of the crsic block*): the port flops reset one edge ahead of
the logic behind them, both mode files derate the SRAM's setup and hold
checks by 10%, and the leakage stage reads the parasitics before the SDC.
Releases 1.2, 1.1 and 1.0 are described below it.

1. Release 1.3
--------------

Release 1.3 was built and judged from a clean clone of commit ff4a10e,
standing beside the locked limits and bench, with an empty build folder on
this machine, on twelve threads, by one `make signoff SIGNOFF_FLAGS=--record`
(22:13 UTC on 2026-12-24 to 02:39 UTC on 2026-12-25, with CI beside it for
its first thirteen minutes), which ran every stage from synthesis to the
hand-off views, the sign-off command, the project checks, the power
breakdown and sign-off's power and ir checks at SS and FF, and then by
`signoff run signoff/crsic.toml --release` on the same checkout and build
(02:39 to 03:06 UTC, sign-off command 1.6d). The views' manifest names the
database and commit ``ff4a10e26a66``.

1.1 Verdicts
~~~~~~~~~~~~

=================================  ==========================================================
Run                                Verdict
=================================  ==========================================================
`make signoff`, sign-off command   SIGNOFF PASS crsic: 28 passed; not applicable: frozen,
                                   antenna, rebuilt, levels, faults, record
`make signoff`, SS and FF runs     SIGNOFF PARTIAL crsic_ss and crsic_ff (--only power,ir),
                                   power and ir passed in each
`make signoff`, project checks     all pass: gating 98.7%, SLVT 4.4%, scan shift, four-state
                                   power-up, idle power 10.11% at SS, Liberty arcs (least
                                   margin 26.6 ps), each bad companion failing as it should
                                   (make exit status 0)
`signoff run --release`            SIGNOFF PASS crsic: 29 passed; not applicable: frozen,
                                   antenna, rebuilt, levels, faults
=================================  ==========================================================

Lock passed in both runs (3 of 3 items). Record is not applicable in the
make, which wrote the record, and passed in the `--release` run against it
(21 of 21 items). The runs/signoff.csv that the make wrote equals the one
committed from the sign-off run of commit d2a296e. The leakage stage wrote
the same slacks as there, and the worst path of every mode, corner, check
and clock group (runs/signoff_paths.txt, now written from this run) is
unchanged. The mutant draw caught 26 of 30 (19 of 20 in control logic),
against 27 of 30 in the run of d2a296e; its survivors are those of run
record *Mutants and coverage of the bench*.

1.2 Figures
~~~~~~~~~~~

=========================================  ==================================
Figure                                     Release run
=========================================  ==================================
Setup WNS, SS / TT / FF                    +5.1 / +112.5 / +167.6 ps
Hold WNS, SS / TT / FF                     +11.9 / +10.2 / +5.6 ps
Port-register skew, SS / TT / FF           31.4 / 23.6 / 19.1 ps (at most 47.05)
Register clock-pin slew, TT                39.2 ps (at most 60)
Clock insertion, clk, mean, SS / TT / FF   438.8 / 331.4 / 269.6 ps
Cells after synthesis, placed              53,016, 64,117
Standard-cell area                         9,307.5 um2
Power at full load, SS / TT / FF           43.44 / 46.70 / 52.71 mW
Static IR drop, VDD, SS / TT / FF          0.82 / 0.81 / 0.86%
Static IR drop, VSS, SS / TT / FF          0.53 / 0.51 / 0.55%
Idle share, SS / TT / FF                   10.11 / 7.01 / 6.94% (at most 12)
SLVT, LVT, RVT share                       4.4, 14.6, 80.9%
DRC, LVS                                   0 violations, 7 of 7
Latency, throughput                        1,898 cycles, 1,896 cycles a symbol
=========================================  ==================================

Sign-off's power includes 27.82 mW of the SRAM model at each corner (11.82
mW from its Liberty and the 2.0 mW per macro of the specification), which is
an estimate. The hand-off views are those of section 3.3, written from this
block.

1.3 What stays open
~~~~~~~~~~~~~~~~~~~

Nothing is pending at sign-off. Hold at FF has 5.6 ps of margin inside the
block, under the 6 ps floor for flat timing at a top, and the top should
time the block flat with its netlist and SPEF. The SRAM leads and the SRAM
clock-pin slew were read by `make clock-report` on the block of commit
f6aa0ba, whose clock network is the same, and not on this one. The clock
network keeps its LVT and SLVT cells, and the recovery stage swaps dummy
loads of the clock tree to RVT. The SRAM has only a typical model.


2. Release 1.2
--------------

Release 1.2 is commit 3048eee. Its flow is that of commit 49323e1, which
adds the leakage recovery stage between the ECO and the final stage (run
record *Leakage recovery of the crsic block*), judges the idle share at SS,
TT and FF, and measures sign-off's power and IR drop at SS and FF as well as
at TT. Commit 3048eee differs from 49323e1 in documents only.

Release 1.2 was built and judged from a clean checkout of commit 3048eee
with an empty build folder on this machine, on twelve threads, by one `make
signoff SIGNOFF_FLAGS=--record` (03:09 to 06:43 UTC on 2026-12-24, with CI
beside it for its first eleven minutes), which ran every stage from
synthesis to the hand-off views, the sign-off command, the project checks,
the power breakdown and sign-off's power and ir checks at SS and FF, and
then by `signoff run signoff/crsic.toml --release` on the same checkout and
build (06:43 to 07:01 UTC). The checkout stood beside the locked limits and
bench, so both runs compared them. The views' manifest names the database
and commit ``3048eee12811``.

2.1 Verdicts
~~~~~~~~~~~~

The verdicts of the runs are listed below.

=================================  ==========================================================
Run                                Verdict
=================================  ==========================================================
`make signoff`, sign-off command   SIGNOFF PASS crsic: 28 passed; not applicable: frozen,
                                   antenna, rebuilt, levels, faults, record
`make signoff`, SS and FF runs     SIGNOFF PARTIAL crsic_ss and crsic_ff (--only power,ir),
                                   power and ir passed in each
`make signoff`, project checks     all pass: gating 98.7%, SLVT 3.6%, scan shift, four-state
                                   power-up, idle power 10.55% at SS, Liberty arcs, each bad
                                   companion failing as it should (make exit status 0)
`signoff run --release`            SIGNOFF PASS crsic: 29 passed; not applicable: frozen,
                                   antenna, rebuilt, levels, faults
=================================  ==========================================================

Record is not applicable in the make, which wrote the record, and passed in
the `--release` run against it (21 of 21 items). The runs/signoff.csv that
the make wrote equals the committed one of sign-off run 11. The leakage
stage ran under make and chose the same 17,587 swaps as on the main build,
where parts of it ran by hand. Its logs, the netlist, the LEF and the three
timing models are identical to the main build's, and every figure of the
release run equals those of sign-off run 11 (run record *Sign-off runs of
the crsic block*, section 11).

2.2 Figures
~~~~~~~~~~~

The main figures of the release run are listed below. The per-corner tables
are in the integration notes, section 12.

=========================================  ==================================
Figure                                     Release run
=========================================  ==================================
Setup WNS, SS / TT / FF                    +5.9 / +104.3 / +155.5 ps
Hold WNS, SS / TT / FF                     +13.2 / +12.8 / +6.2 ps
Port-register skew, SS / TT / FF           42.0 / 29.4 / 29.0 ps (at most 47.05)
Register clock-pin slew, TT                35.1 ps (at most 60)
Cells after synthesis, placed              53,879, 64,212
Standard-cell area                         9,363.9 um2
Power at full load, SS / TT / FF           43.72 / 47.09 / 53.26 mW
Static IR drop, VDD, SS / TT / FF          1.37 / 1.32 / 1.41%
Static IR drop, VSS, SS / TT / FF          0.54 / 0.52 / 0.56%
Idle share, SS / TT / FF                   10.55 / 7.65 / 7.64% (at most 12)
SLVT, LVT, RVT share                       3.6, 14.5, 81.8%
DRC, LVS                                   0 violations, 7 of 7
Latency, throughput                        1,898 cycles, 1,896 cycles a symbol
=========================================  ==================================

Sign-off's power includes 27.83 mW of the SRAM model at each corner, which
is an estimate. The hand-off views are those of section 3.3, written from
this block.

2.3 What stays open
~~~~~~~~~~~~~~~~~~~

Nothing is pending at sign-off. Hold at FF has 6.2 ps of margin inside the
block, just above the 6 ps floor for flat timing at the top, and the top
should time the block flat with its netlist and SPEF. The SRAM leads on the
register mean are 23.4 to 43.6 ps at SS and 31.0 to 44.3 ps at FF, under the
50 ps of the clock plan, with hold at the macro inputs met. The clock
network keeps its LVT and SLVT cells, and 39 dummy loads of the clock tree
were swapped to RVT by the recovery stage (run record *Leakage recovery of
the crsic block*, section 2). The SRAM has only a typical model.


3. Release 1.1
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

3.1 Verdicts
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

3.2 Figures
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

3.3 Deliverables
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

3.4 What stays open
~~~~~~~~~~~~~~~~~~~

Nothing is pending at sign-off. Hold at FF has 6.9 ps of margin inside the
block, and two scan hops stay under the ECO's aim of 8 ps; the top should
time the block flat with its netlist and SPEF. Power and IR drop at SS and
FF rest on the project's own check, and the SRAM has only a typical model.


4. Release 1.0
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
