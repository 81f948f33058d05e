Sign-off runs of the crsic block
================================

1. First complete run
---------------------

The first complete sign-off run (`make signoff` on commit f752a66, from the
build folder of the balanced clock tree run) judged the routed database
before any ECO. It ran every check in both modes at SS, TT and FF in
18 minutes, and its verdict was SIGNOFF FAIL with 23 checks passed::

    SIGNOFF FAIL crsic (not signed off): 23 passed; failed: structure, crossings, slack, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The table below gives the worst slack of each mode and corner.

=====  ======  ==========  =========  ==========================================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst path
=====  ======  ==========  =========  ==========================================================
func   SS      +17.3       +1.8       setup: g_lane[4].u_lane.estimate[0][20] to damp_sum[0][49]
func   TT      +116.4      +4.1       setup: scan_en to _92475_/SE (clock-gate test enable)
func   FF      +158.5      -3.1       hold: est_wdata[94] to u_sram_ea0.u_macro/wd_in[94]
shift  SS      +782.7      +1.8       hold: u_sequencer.pilot_edge[0] to x2_seed[24]/SI
shift  TT      +834.3      +4.1       setup: shadow_cfg[35] to staging_cfg[35]
shift  FF      +862.5      -3.1       hold: est_wdata[94] to u_sram_ea0.u_macro/wd_in[94]
=====  ======  ==========  =========  ==========================================================

The misses and their causes were these.

* structure: seven constant outputs (apb_prdata[31:25]) and twelve unread
  inputs (apb_pwdata[15:11] and [31:25]). These are the reserved bits of the
  register map, which were not yet listed in the configuration.
* crossings: ENABLE (u_apb_regs.enable) crosses to staging_cfg[0] as part
  of the shadow but was not named in the qualified entry, and the shift-mode
  reset entry matched nothing, because the check does not search the shift
  mode.
* slack: 17 of 29,690 hold endpoints at FF miss by 30 ps in all, all on the
  write data of SRAM ea0, whose gate found no early net and clocks the macro
  10 ps after the register mean.
* clocks: two port registers at SS lie 47.2 ps after the mean of 401.2 ps,
  against 47.05 allowed (u_ingest.write_bank behind a clock pad buffer), and
  101 register clock pins exceed the 60 ps slew limit at TT, the worst at
  132.1 ps (est_wdata[83]). Leaf buffers of the est_wdata gate were legalised
  up to 90 um from their registers, and the branch balancing hung a few
  registers on nets up to 80 um away.
* electrical: six scan_out ports are driven straight from the last flop of
  their chain, because scan stitching reconnected the chain ends after the
  ports were buffered.
* record: runs/signoff.csv had no row yet.

The other figures of the run: 63,276 placed cells, 9,264.7 um2 of standard
cells and 11,235.8 um2 of macros in a core of 155.25 x 233.01 um (57.1%
utilisation), 399,680 um of wire on M2 to M7, no router or DRC violation,
0.66% (VDD) and 0.73% (VSS) of static drop, and 46.75 mW over the workload
at TT. Bench, coverage (99.9% of lines, 99.6% of branches), mutants, gate
simulation, equivalence, LVS and power passed.

2. Run on the ECO block
-----------------------

The second run (`make signoff` with the ECO stage of commit 1ccd9d9 feeding
the final stage) judged the block of ECO attempt 5 (run record *Balanced clock tree run of the crsic block*,
section 5). Its verdict was SIGNOFF FAIL, on routing, drc, lvs, slack and
clocks::

    SIGNOFF FAIL crsic (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks

The table below compares it with the first run.

============================  ===================  ======================
Item                          First run            ECO run
============================  ===================  ======================
Setup, func SS (ps)           +17.3                +6.7
Hold, func FF (ps)            -3.1 (17 endpoints)  -3.2 (2 endpoints)
Port skew, SS (ps)            47.2 (2 registers)   53.1 (44 registers)
Clock-pin slew, TT (ps)       132.1 (101 pins)     155.8 (4 pins)
Unbuffered ports              6                    0
Deck violations               0                    24,089
Shapes missing from the GDS   0                    6
============================  ===================  ======================

The ECO closed the port buffers and most of the slew, but moved registers
out of the port-skew window and broke the deck's rules, so the flow does
not take its block. The project checks were stopped on this block and
were not run.

3. Run on the router's block, with the configuration fixes
----------------------------------------------------------

The third run (`make signoff SIGNOFF_FLAGS=--record` on commit 7fc3426)
rebuilt the final stage, the GDS and the views from the router's block of
the balanced tree run and judged them. It reproduced every figure of the
first run, and with the reserved APB bits and the ENABLE crossing listed,
structure and crossings passed. Its verdict was SIGNOFF FAIL with 25 checks
passed, since the pending list of that commit did not yet name the misses::

    SIGNOFF FAIL crsic (not signed off): 25 passed; failed: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every remaining miss now stands in signoff/pending with its figure and
cause: hold at FF on the 17 write-data endpoints of SRAM ea0 (-3.1 ps),
port skew at SS (2 registers, 47.2 ps against 47.05), clock-pin slew at TT
(101 pins, up to 132.1 ps) and the six unbuffered scan outputs. Its figures
are in runs/signoff.csv and its worst paths in runs/signoff_paths.txt
(generated by flow/path_excerpts.py), which match the first run's line for
line. The mutant draw caught 27 of 30 (19 of 20 in control logic) in this
run, against 26 of 30 in the first.

4. Run on the fixed outline, before the ECO
-------------------------------------------

The fourth run (`signoff run signoff/crsic.toml` on commit 14e9ddb, with
the router's block of the closure run and the final stage of that commit,
before any ECO) judged the block on the outline fixed at RTL freeze. It took 18 minutes, and its verdict was
SIGNOFF FAIL with 25 checks passed::

    SIGNOFF FAIL crsic (not signed off): 25 passed; failed: slack, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Electrical failed only because its pending row (the scan_out buffers) no
longer matched a miss, and clocks failed partly for the same reason on the
slew rows: every scan port now has its buffer, and the worst register
clock pin at TT reads 36.3 ps against 60 (132.1 ps in run 3). Record failed
because the die and core areas moved from the recorded 37,018 and
36,175 um2 to the fixed 38,891 and 38,026 um2. The remaining misses are
given below.

=====================  =====================  ================================================
Item                   Figure                 Worst place
=====================  =====================  ================================================
Setup, func, SS        -1.4 ps, 2 endpoints   g_lane[0].u_lane.shift_select[0] to
                                              g_lane[2].u_lane.state[0][15]
Hold, SS and TT        -6.0 ps, 2 and 3       scan_in[4] to u_reset_sync_clk.stage1 SI
Hold, FF               -11.2 ps, 116          g_lane[3].u_lane.estimate_in[0][8] to
                                              cancel_prev[104] SI
Port skew, SS          65.6 ps, 30 registers  cancel_pilot[2], against 47.05
Port skew, TT          53.3 ps, 11 registers  cancel_pilot[2]
=====================  =====================  ================================================

Port skew at FF read 45.0 ps, inside the window. The ECO's own timer, on
its extraction of the same block with the parasitics read per corner, gave
setup -1.4 ps and the same late register, so the flow's figures before the
ECO equal sign-off's. DRC (0 judged violations), LVS (7 of 7), IR drop
(1.27% VDD, 0.53% VSS), power (47.51 mW at TT), coverage (99.9% lines,
99.6% branches) and mutants (26 of 30, 19 of 20 in control logic) passed.

5. Recorded run on the fixed outline
------------------------------------

The fifth run (`make signoff SIGNOFF_FLAGS=--record` on commit 1777230, with
the integration notes being edited in the working tree) built the hand-off
views of the same block as run 4, judged it and renewed runs/signoff.csv::

    SIGNOFF FAIL crsic (not signed off): 26 passed; failed: record; open: slack, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults

Every timing and clock figure equals run 4's, and each of those misses now
stands in signoff/pending (open). Record failed only on the two pending rows
for the recorded outline, which the renewed record no longer needed; they
are removed. Electrical passed with no pending row. The worst paths of each
mode, corner and clock are in runs/signoff_paths.txt, generated from this
run by flow/path_excerpts.py. The view checks of `make views` passed in the
same run: every hand-off SDC matched the flow's port slacks within 0.005 ps,
the LEF read back as 161.298 x 241.110 um with its supply pins on M8 and M9,
and clock-to-output of m_est_tlast read 314.3, 391.0 and 526.7 ps at FF, TT
and SS.


6. Run on the first redrawn ECO block
-------------------------------------

The sixth run (`make signoff` on commit 6ade8ea) judged the first ECO block
whose wires were all redrawn. Its late registers had been moved to earlier
clock nets and four cells sized up for setup::

    SIGNOFF FAIL crsic (not signed off): 25 passed; failed: clocks, electrical, record; open: slack

Clock-pin slew reached 316.7 ps at TT on 148 pins, port skew 65.3, 69.3 and
77.5 ps at SS, TT and FF, data slew 0.340 ns at SS on nine pins of one
24-load net, setup -13.6 ps and hold -67.2 ps at FF (225 endpoints). DRC,
LVS and routing passed. The causes are in run record *Closure run of the crsic block on the fixed outline*, section 10.
The project checks of that make were stopped: flow/eco.tcl was edited while
it ran, and its checks began the ECO stage again.


7. Run on the ECO block with Vt swaps on the clock
--------------------------------------------------

The seventh run (`signoff run --record` inside `make signoff` on commit
4451242) judged the block of the ECO's first round with its clock branches
made faster by Vt swaps::

    SIGNOFF FAIL crsic (not signed off): 26 passed; failed: slack, clocks

Hold passed at every corner and mode, port skew at SS, TT and FF, and slew
on every pin, so clocks and slack failed only on their pending rows, which
nothing failed under any more. Setup missed by 0.5 ps at SS::

    fail setup/func/SS: -0.000548 ns (at least 0), scan_en to g_lane[3].u_lane.estimate[0][31]$_DFF_P_/SE;
         2 of 29940 endpoints miss

DRC, LVS, routing, electrical, IR drop and power passed. The runs/signoff.csv
that this run wrote was not kept, since the next run judged a changed block.
The project checks of that make were stopped after the sign-off command, so
that the ECO's second round could be added.


8. Run on the block with the second round's swap
------------------------------------------------

The eighth run (`signoff run --record`, after `make final views`, on commit
d4da04d) judged the block after the ECO's second round. Slack passed all 36
items, electrical, clocks up to that point and crossings passed, and LVS
failed on the two nets of the one swapped buffer, whose wires repair_timing
had removed::

    fail opens: 2 of 64396 nets open: net10379 (...), net10375 (...)
    fail SS: 2 of 64172 loaded nets have no or partial parasitics (unrouted or open?): net10379, net10375

The run was stopped after LVS, and its runs/signoff.csv was not kept.


9. Signed-off run
-----------------

The ninth run (`signoff run --record` after `make final views` on commit
737dddb) judged the block whose ECO second round made its one Vt swap by
odb, keeping the wires::

    eco_swap: 1 swaps, 64172 nets with wires before and 64172 after
    SIGNOFF PASS crsic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It renewed runs/signoff.csv. The worst paths of each mode, corner and clock
are in runs/signoff_paths.txt, generated from this run by
flow/path_excerpts.py. Against run 5, the last run on the router's block:

==========================  ==============  ==============
Figure                      Run 5           Run 9
==========================  ==============  ==============
Setup WNS, SS               -1.4 ps         +8.6 ps
Hold WNS, SS / TT / FF      -6.0 / -5.7 /   +6.9 / +6.1 /
                            -11.2 ps        +0.7 ps
Port skew, SS / TT / FF     65.6 / 53.3 /   42.0 / 29.4 /
                            45.0 ps         29.0 ps
Clock-pin slew, TT          36.3 ps         35.7 ps
Standard-cell area          9,358.3 um2     9,363.9 um2
Power, TT                   47.51 mW        47.60 mW
IR drop, VDD / VSS          1.27 / 0.53%    1.32 / 0.53%
DRC, LVS                    0, 7 of 7       0, 7 of 7
==========================  ==============  ==============

The project checks ran on the same block by `make checks`; their figures
are in the README and in the integration notes, section 12.


10. Run with hold margin at FF
------------------------------

The tenth run (`make signoff SIGNOFF_FLAGS=--record` on commit 06132d0, main
build) judged the block whose ECO second round also slowed the registers of
short paths (run record *Closure run of the crsic block on the fixed outline*, section 11). The round ran by its own
command on the main build's first-round database, and the ECO stage's stamp
was then set by hand. The later stages ran by make, with only documents
edited in the working copy, so the views' manifest names the commit as
``v1.0-4-g06132d02a448-dirty``::

    eco_swap: 71 swaps, 64172 nets with wires before and 64172 after
    SIGNOFF PASS crsic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It renewed runs/signoff.csv, and runs/signoff_paths.txt is generated from
it. Against run 9:

==========================  ==============  ==============
Figure                      Run 9           Run 10
==========================  ==============  ==============
Setup WNS, SS / TT / FF     +8.6 / +105.7   +8.6 / +105.6
                            / +153.2 ps     / +153.4 ps
Hold WNS, SS / TT / FF      +6.9 / +6.1 /   +9.7 / +9.5 /
                            +0.7 ps         +6.9 ps
Port skew, SS / TT / FF     42.0 / 29.4 /   42.0 / 29.4 /
                            29.0 ps         29.0 ps
Clock-pin slew, TT          35.7 ps         35.7 ps
Power, TT                   47.60 mW        47.60 mW
IR drop, VDD / VSS          1.32 / 0.53%    1.32 / 0.53%
DRC, LVS                    0, 7 of 7       0, 7 of 7
==========================  ==============  ==============

The worst hold path at FF is now the scan hop from
``g_lane[2].u_lane.estimate[0][14]`` to ``u_cancel.prev_in[81]`` (+6.9 ps),
one of the two whose launching register could not be slowed. The project
checks of the same make all passed with the figures of run 9 (gating 98.7%,
SLVT 13.6%, scan shift, four-state power-up, idle power 8.03% at TT, Liberty
arcs with at least 20.0 ps of margin).

11. Run after leakage recovery
------------------------------

The eleventh run (`make signoff SIGNOFF_FLAGS=--record` on commit 49323e1,
main build) judged the block after the leakage recovery stage, whose 17,587
Vt swaps moved no wire (run record *Leakage recovery of the crsic block*, section 2). The stage's
stamp was set by hand after its hold round, swaps and reports had run by
hand, and the final stage, the views and sign-off then ran by make::

    eco_swap: 17587 swaps, 64172 nets with wires before and 64172 after
    SIGNOFF PASS crsic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It renewed runs/signoff.csv, and runs/signoff_paths.txt is generated from
it. Sign-off read the same setup and hold as the stage's own timer on each
corner (+5.9 ps at SS, +6.2 ps at FF). Against run 10:

==========================  ==============  ==============
Figure                      Run 10          Run 11
==========================  ==============  ==============
Setup WNS, SS / TT / FF     +8.6 / +105.6   +5.9 / +104.3
                            / +153.4 ps     / +155.5 ps
Hold WNS, SS / TT / FF      +9.7 / +9.5 /   +13.2 / +12.8
                            +6.9 ps         / +6.2 ps
Port skew, SS / TT / FF     42.0 / 29.4 /   42.0 / 29.4 /
                            29.0 ps         29.0 ps
Clock-pin slew, TT          35.7 ps         35.1 ps
Power, TT                   47.60 mW        47.09 mW
Leakage, TT                 \-              1.08 mW (1.03 of
                                            it the SRAMs)
IR drop, VDD / VSS          1.32 / 0.53%    1.32 / 0.52%
DRC, LVS                    0, 7 of 7       0, 7 of 7
==========================  ==============  ==============

The worst setup path at SS runs from ``u_cancel.lane_at[0][3]`` to
``u_cancel.difference_im[0][19]``, and the worst hold path at FF is the scan
hop from ``g_lane[3].u_lane.sample[0][1]`` to
``u_sequencer.est_edge[2][102]``.
