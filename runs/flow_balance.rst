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
