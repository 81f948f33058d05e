Routing run of the crsic block
==============================

1. Design and settings
----------------------

The block was built once from synthesis to GDS on the RTL of commit f9702b0
(NUM_CELLS 3, SCAN_CHAINS 13), with flow/config.mk at 12 threads. Three
changes were made ahead of the run, each from a result of the placement runs.

* Hold repair after the clock tree runs a second pass with the HB delay
  cells freed, because buffers alone had left scan_in[4] into
  u_reset_sync_clk.stage1/SI at -41 ps (RSZ-0064).
* SETUP_SLACK_MARGIN is 10 ps for the tree and global-route repair, to give
  the smoother loop of the lanes room ahead of detailed routing.
* The sign-off configuration sets patience to 3 for the size of the block.

The grid settings of the ASAP7 closing notes were already in place (cut
pitch on the M6-M7 and M8-M9 connections, M8 and M9 resistance in the final
report), and SLVT was already allowed. The port budgets, derates and
uncertainty in the SDC are unchanged.

2. Figures per stage
--------------------

The table below gives the flow's own figures for each stage at SS for setup
and FF for hold, with parasitics estimated from placement up to the tree,
from global routing at global route, and extracted after detailed routing.

==================  ========  ==========  =========  ==========  ===========  ==========
Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells       Overflow     Run time
==================  ========  ==========  =========  ==========  ===========  ==========
Synthesis           ..        ..          ..         53,887      ..           4.8 min
Placement           +0.3      0           not read   54,096      ..           26 min
Clock tree          -4.1      -8.9        +9.9       63,994      ..           10.0 min
Global route        -9.8      -24.6       +10.0      64,233      0            19.3 min
Detailed route      running   running     running    64,233      ..           running
==================  ========  ==========  =========  ==========  ===========  ==========

3. Hold repair on the tree
--------------------------

The first hold pass on the tree found 4,880 endpoints under the 10 ps margin
and inserted 7,792 hold buffers (2.8% of the cell area), most of them on scan
hops between neighbouring flops of different clock-gate branches. The worst
endpoint was again the head of chain 4, which global placement put on the
reset synchroniser of clk::

    Scan: chain 4  772 flops from u_reset_sync_clk.stage1$_DFF_P_ to g_lane\[5\].u_lane.state\[0\]\[26\]$_DFF_P_
           0 |       0 |       0 |            0 |    +0.0% | -228.709 | -48252.074 | u_reset_sync_clk.stage1$_DFF_P_/SI
       final |       0 |    7792 |            0 |    +2.8% |  10.001 |   0.000 | g_lane[3].u_lane.damp_sum[0][49]$_DFF_P_/SI

This time the buffers alone closed it, so the pass with the delay cells found
no violation. Read again on the global-route database in shift mode at FF,
the flop is clocked at 383 ps against the port reference of 293 ps, 51 ps of
it in a long-wire buffer (wire10587, BUFx6f) that repair put on its clock
net, and 13 hold buffers give it 52.9 ps of slack::

    12.6  438.8 v hold15751/Y (BUFx2_ASAP7_75t_R)
    13.2  452.0 v hold17990/Y (BUFx2_ASAP7_75t_R)
    51.2  374.1 ^ wire10587/Y (BUFx6f_ASAP7_75t_SL)
     9.3  383.4 ^ u_reset_sync_clk.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          52.9   slack (MET)

The worst hold slack in shift mode on that database is 11.9 ps. In the placement runs the same repair had stopped after 25
buffers on this endpoint (RSZ-0064) and left the other 5,100 with less than
the margin. Global-route repair added 201 more hold buffers.

4. Setup at global route
------------------------

Global routing ended without overflow on M2 to M7 and 506,924 um of wire.
After repair the worst setup endpoints are the test enables of the clock
gates, which are clocked near the root while scan_en keeps its 376 ps budget
from the mean arrival::

    final |  0 |  181 |  34 |  1 |  34 |  +0.0% |  -9.817 |  -31844.7 |  -24.6 |  4 | u_gate_lane.u_icg/SE

The smoother loop no longer shows among the worst paths. Detailed routing was
started on this result, since setup was within 30 ps.

5. Detailed routing
-------------------

Detailed routing started at 03:46 on 12 threads. Pin access took 8 minutes,
and the first pass ended 25 minutes later with 15,883 violations::

    [INFO DRT-0199]   Number of violations = 15883.
    [INFO DRT-0195] Start 1st optimization iteration.

The second pass took about 30 minutes and was at 90% with 4,271 violations
at 04:48, with 24 GB in use::

    Completing 80% with 4271 violations.
    Completing 90% with 4271 violations.

The run was stopped at that point, before the second pass ended, because the
shell that had started it exited and took its jobs with it. Detailed routing
was started again from 5_1_grt.odb with the same settings. The second run followed
the same course and went on past the point where the first one stopped, as
the router's lines show::

    [INFO DRT-0199]   Number of violations = 15883.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 1851.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 1209.
    [INFO DRT-0195] Start 3rd optimization iteration.

Each pass took 10 to 30 minutes on 12 threads. The router was still in its
fourth pass when this record was last written, so its final marker count is
not known.

6. Not run or not checked
-------------------------

Detailed routing had not ended when this record was written, so antenna
repair, fill, the GDS, the hand-off views, the project checks on the final
netlist and the sign-off run had not been run. No figure after global routing
is given. The 10 ps hold margin cost 7,993 hold buffers in all, and
whether a smaller margin holds at sign-off was not tried. The scan_en
budget into the clock-gate test enables (u_gate_lane.u_icg/SE, -9.8 ps at
global route) was not fixed. The head of chain 4 sits on a flop clocked 90 ps
after the port reference, which is more than 5% of the func period (47 ps).
Whether the sign-off clock check counts that flop as a port register in func
mode was not checked. The SRAM early clock branch is still not built.

7. Second run, with the SRAM clock branch
-----------------------------------------

The block was built again on the same RTL with the flow of commit 4511be0,
which hangs each SRAM clock gate, made x4, on the free-clock net nearest to a
50 ps lead. Placement gave the same +0.3 ps. After the tree, setup was
-4.0 ps and hold +9.9 ps with 7,298 hold buffers, against 7,792 without the
branch. The clock report on the tree database at SS (placement estimate) read
the macro clocks 23 to 58 ps ahead of the mean register arrival (448 ps):

==========  ===========
SRAM        Lead (ps)
==========  ===========
ea0         31.4
ea1         57.8
eb0         23.7
eb1         47.6
fs0         25.7
fs1         47.4
g0          54.9
g1          23.3
==========  ===========

The same report read the registers from 417 to 594 ps: the free registers,
which the tree builder had delayed behind a chain of 13 single-load buffers
from the port, arrived from 514 to 594 ps. Global-route repair added 199
hold buffers. Detailed routing ended after 33.5 minutes on 12 threads with
no violation, its optimisation passes leaving 1,907, 1,235, 60, 5, 5 and 0
markers, with 27 GB at the peak. Antenna checking found no net or pin
violation. The final stage, the GDS and the views were written. The
sign-off run started on that result was stopped, with the machine, after
its LVS check had passed; no other sign-off figure of this run was read,
and its results were not kept. The global-route slack of this run was not
recorded.

The spread of the free registers, 66 to 146 ps behind the mean, is more than
the 47 ps that sign-off allows a port register, and scan_en reaches every
scan flop. This decided the branch balancing of the next run.
