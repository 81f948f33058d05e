Balanced clock tree run of the crsic block
==========================================

1. Design and settings
----------------------

The block was built from an empty build folder on commit f752a66, which has
the RTL of commit f9702b0 and differs from the run of commit 4511be0 only in
the clock stage. There, flow/clock_balance.tcl runs on the built tree ahead of
timing repair. The flow ran on 12 threads.

The previous run had clocked the free registers 66 to 146 ps after the mean
register arrival, because the tree builder delays them behind a chain of
single-load buffers from the clock port, and it balances the clock gates
against them on its own estimate. Sign-off allows a register on a port path
5% of the period (47 ps) from the mean, and scan_en reaches every scan flop.
The script takes links out of that chain until the free registers reach the
largest branch, moves each top-level clock gate and free register to the
free-clock net within 80 um that brings its sinks nearest to that branch,
pads 26 early free registers with one BUFx4 each, and hangs six of the eight
SRAM gates on nets 30 to 45 ps ahead.

2. Clock tree
-------------

The table below compares the register arrivals that flow/clock_report.tcl
read on the tree database (placement parasitics) with those of the previous
run.

==========================  ==============  ==============
Figure at SS                Commit 4511be0  Commit f752a66
==========================  ==============  ==============
Earliest register (ps)      417             393.1
Mean register arrival (ps)  448             433.0
Latest register (ps)        594             480.1
Free registers (ps)         514 to 594      431.8 to 478.8
SRAMs ahead of the mean     8 of 8          6 of 8
Hold buffers at the tree    7,298           1,311
Setup after the tree (ps)   -4.0            +3.7
Hold after the tree (ps)    +9.9            +9.8
==========================  ==============  ==============

At FF the same report read the registers from 240.6 to 302.6 ps, with a mean
of 264.7 ps. The latest registers at SS sit on one clock gate of 76 sinks
(465.4 to 480.1 ps), 47.1 ps after the mean. The SRAM gates of ea0 and g1
found no net early enough within 80 um and clock their macros 10.1 and
18.0 ps after the mean.

The first hold pass found 4,109 endpoints under the 10 ps margin. It
inserted 1,228 buffers and stopped at -19.7 ps (RSZ-0064), and the pass with
the delay cells freed closed the rest with 83 more::

    final |  0 | 1228 |  0 | +2.4% | -19.680 | -157.604 | u_sequencer.est_edge[5][32]$_DFF_P_/SI
    final |  0 |   83 |  0 | +0.0% |  10.001 |    0.000 | g_lane[3].u_lane.damp_sum[0][49]$_DFF_P_/SI

3. Global route
---------------

Global routing ended without overflow with 504,510 um of wire. Repair
inserted 53 setup and 216 hold buffers and left +2.8 ps setup, again on the
test enable of the lane clock gate::

    final |  0 | 229 | 53 | 2 | 64 | +0.0% | 2.768 | -31834.5 | 0.0 | 5 | u_gate_lane.u_icg/SE

Antenna checking found no violation.

4. Detailed route
-----------------

Detailed routing took 39.3 minutes on 12 threads with 27 GB at the peak. The
first pass left 15,596 markers and the optimisation passes 1,988, 1,205, 41
and 0::

    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The router reported 399,680 um of wire and 607,347 vias. Antenna checking
after detailed routing found no net or pin violation, so no repair round ran.

5. ECO on the routed block
--------------------------

The first sign-off run (run record *Sign-off runs of the crsic block*, section 1) left clock-pin slew,
port skew, hold on the SRAM ea0 inputs and six unbuffered scan outputs.
flow/eco.tcl fixes them on the routed block, with the block extracted by
OpenRCX and timed at TT, SS and FF in one session. That timer read the
routed block more pessimistically than sign-off (hold -6.5 ps against
-3.1 ps, setup -1.0 ps against +17.3 ps). The ECO took five attempts, each
started from the router's result:

==  ===============================================  ============================================================
No  Change                                           Result
==  ===============================================  ============================================================
1   edits, incremental detailed route of 64 nets     0 markers at 20% of the first pass, 1,404,687 at 80%; stopped
2   hold repaired on global-route parasitics         hold read -97.8 ps (clock wires at the platform's RC);
                                                     3,741 cells moved, global route failed (GRT-0116)
3   repeaters behind the leaf buffers, full reroute  slew 61.4 ps, 51 registers over the window, hold -18.3 ps;
                                                     stopped
4   repeaters on the leaf buffers' inputs            slew 49.0 ps (no pin over 60), 30 registers over the
                                                     window, hold -12.9 ps; the second round crashed in
                                                     global_route in the same session (signal 11)
5   the second round in a session of its own         4 registers taken off a repeater, 108 hold buffers,
                                                     slew 165.1 ps (4 pins over 60), 39 registers over the
                                                     window, hold -3.5 ps, setup -10.3 ps
==  ===============================================  ============================================================

In every attempt the first round buffered the six scan outputs, found 21
clock nets with a register pin over 50 ps, moved 12 leaf buffers to their
registers and gave the other groups 18 repeaters, and took five late padded
registers off their pads. The detailed route after the edits removed every
signal wire and routed again from the global routes, which took about 30
minutes and ended without a violation. The figures above are the ECO's own
timer on the extracted block.

The second round of attempt 5 found 34 late registers behind tree buffers
that the ECO does not touch, and padded no early one. Its block went to
sign-off (run record *Sign-off runs of the crsic block*, section 2) and failed the deck: the router of
the ECO session counted no violation, but sign-off found thousands of
minimum-area and corner-spacing violations on M2 to M6 and six M2 shapes
missing from the GDS. The cause was not found; the flow's own routing
stage, run from the same global routes, had been clean. The ECO stage is
therefore kept as `make eco` beside the flow, and the final stage takes the
router's block as before.
