Closure run of the crsic block on the fixed outline
===================================================

1. Design and settings
----------------------

The block was built from an empty build folder on twelve threads. Synthesis,
the floorplan, placement and the tree stage ran from commit e19a8bf, whose
RTL is that of the freeze (commit f9702b0), and the later stages from the
commits named in their sections. Every stage ran from committed files, and
the build records a hash of each stage's inputs.

The outline is fixed at the freeze figures: core 159.138 x 238.950 um, die
161.298 x 241.110 um (CRSIC Specification, section 12.1). Synthesis gave
53,887 cells, as before the freeze, and the floorplan reports the
synthesised area at 51.3% of the fixed core.

2. Placement
------------

Scan stitching now gives every scan pin a buffer of its own after it has
connected the chains, and 56 groups of spare gates (336 gates and 56 tie
cells) are placed after global placement. The first try marked the scan
buffers dont_touch, and repair_design then stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_12/A' is dont_touch.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _00603_

The buffers are left free since. The second try set the spares dont_touch
before their supplies were connected, and the placement check found 784
supply pins on no net. The spares now get their supplies first.

The placed block has 60,098 instances and 19,679 um2 of cells and macros
(52% of the core). Setup after placement is +0.72 ps with no negative
endpoint. The floorplan check passes on it and fails on the database of
run 3 (old outline, 26 scan pins without a buffer of their own).

3. Clock tree
-------------

The tree stage now keeps each leaf buffer within 30 um of its farthest
sink (moving or splitting it), limits balancing moves to 30 um, pads early
registers only while that helps, and builds a buffer chain from the trunk to
each SRAM gate, placed beside the macro and tuned to 50 ps ahead of the
register mean. The table compares the tree report on placement parasitics
with that of the run-3 flow (commit f752a66).

==============================  ==============  ==============
Figure                          Commit f752a66  This run
==============================  ==============  ==============
Earliest register, SS (ps)      393.1           454.5
Mean register arrival, SS (ps)  433.0           488.0
Latest register, SS (ps)        480.1           530.4
Spread against the mean, SS     -39.9 / +47.1   -33.5 / +42.4
Spread against the mean, FF     \-              -18.1 / +37.9
SRAMs ahead of the mean, SS     6 of 8          8 of 8 (44.9 to 55.0 ps)
SRAMs ahead of the mean, FF     \-              8 of 8 (38.1 to 46.9 ps)
Worst register clock pin, TT    \-              32.8 ps
Farthest leaf buffer            \-              72.9 um
Hold buffers at the tree        1,311           6,680
Setup after the tree (ps)       +3.7            -25.1
Hold after the tree (ps)        +9.8            +9.9
==============================  ==============  ==============

The leaf moves and splits put registers of one chain on leaves up to 40 ps
apart, so hold repair on the scan inputs took five times the buffers. The
worst setup endpoints after the tree were the SE pins of the unit clock
gates (u_gate_edge -27.0 ps), which are clocked about 300 ps ahead of the
register mean, and a lane's state register fed from a shift-select flop of
another lane across a 48-load net (-20.6 ps).

4. Global route
---------------

The unit gates' scan_en now comes through two buffers of their own
(flow/scan_enable.tcl, commit 5f43f6d). Two earlier forms of that branch
were stopped at the start of global routing, because they loaded the
scan_en port buffer so much that the gates came out 80 to 200 ps short::

    scan_en: u_gate_edge.u_icg            SE slack  -166.4 ps on the branch

The final form read these slacks at SS before and after::

    scan_en: u_gate_edge.u_icg            SE slack   -31.5 ps
    scan_en: u_gate_edge.u_icg            SE slack   +33.1 ps on the branch
    scan_en: u_gate_lane.u_icg            SE slack   -30.4 ps
    scan_en: u_gate_lane.u_icg            SE slack   +33.9 ps on the branch

Global routing ended without overflow (16.4% of the resources, 511,589 um
of wire). Repair started at -57.7 ps on 1,297 endpoints and ended at
-28.8 ps on 98 (g_lane[2].u_lane.state[0][15]), with 74 buffers, 540 cells
resized and 309 hold buffers.

5. Detailed route
-----------------

The detailed router took 34 minutes on twelve threads (27.7 GB at its
peak) and ended with no violation and 407,567 um of wire::

    [INFO DRT-0199]   Number of violations = 0.

A make of the final stage started while a scan_enable.tcl edit (a guard
that changes nothing on this block) was in the working tree, so the route
stage's input hash changed and global routing began again. It was stopped
within a minute, before it wrote a result, the file was put back to the
content that the route ran with, and the route stage's stamp was set again
by hand. The route's results are those of the run above.

6. The routed block against sign-off
------------------------------------

The ECO's timer (flow/eco.tcl, make eco-report) reads the block's own
extraction once for each corner. On the router's block it gave the figures
below beside those of sign-off run 4 on the same routing.

=============================  ====================  ==================
Figure                         Flow (ECO timer)      Sign-off run 4
=============================  ====================  ==================
Setup, func, SS (ps)           -1.4                  -1.4
Worst hold, all corners (ps)   -20.0                 -11.2
Registers late of the window   41                    30 at SS, 11 at TT
Latest register, SS (ps)       +65.6                 +65.6
Worst clock-pin slew (ps)      42.9 (worst corner)   36.3 (TT)
=============================  ====================  ==================

Setup and the latest register agree exactly. The flow reads hold 8.8 ps
worse than sign-off; the cause of that difference was not looked into, and
it errs on the safe side for the ECO's hold repair.

7. Clock tree on the routed block
---------------------------------

flow/clock_report.tcl on the router's block with its SPEF gave the SRAM
leads and register spread below, against the tree stage's placement
estimate.

===========================  ====================  ====================
Figure                       Tree stage            Routed
===========================  ====================  ====================
SRAM leads at SS (ps)        44.9 to 55.0          30.2 to 50.2
SRAM leads at FF (ps)        38.1 to 46.9          33.2 to 46.3
Registers at SS (ps)         454.5 to 530.4        402.6 to 492.2
Spread at SS (ps)            -33.5 / +42.4         -23.9 / +65.6
Spread at FF (ps)            -18.1 / +37.9         -14.7 / +45.0
===========================  ====================  ====================

Routing brought the mean forward by 61.5 ps at SS but the latest registers,
deep in the subtree of gate _48248_, only by 38.2 ps, so they fell out of
the window. Every SRAM stays ahead of the registers at both corners.

8. Project checks
-----------------

The project's checks ran on the final netlist, database and SPEF of the
block of sign-off run 4, by their scripts (the make targets would have
rebuilt the final stage from the ECO). Each passed::

    gating: PASS share 98.7% is at least 90%
    vt_mix: PASS share 13.5% is at most 35%
    scan_shift: PASS
    xcheck: PASS
    idle_power: PASS ratio 7.87% is at most 12% (788 s)

Idle power was 5.80% on the run-3 layout. The rise was not traced to
its cause.

9. ECO
------

One ECO round (flow/eco.tcl, commit 0992665) ran on the router's block with
its extraction read per corner. It moved the 41 registers late of the window
to their clock buffers' inputs, swapped or sized four cells for setup and
added 16 hold buffers. Its timer read the edited block as follows::

    eco routed   setup -1.4 ps  hold -20.0 ps  ... slow -23.9/+65.6, ... (41 over 47.05)
    eco edited   setup +5.7 ps  hold +5.1 ps   ... slow -23.7/+43.9, ... (0 over 47.05)

Its first try stopped in setup repair on a buffering move, with no route
tree for the split net (RSZ-0074), so setup is repaired by Vt swaps and
sizing only. The incremental route of the 676 changed nets then ran over the
whole die, at the cost of a full route (11 minutes and 30 GB for its first
pass on twelve threads), and stopped three times at the start of its second
pass, each time on a different pin::

    [ERROR DRT-1231] Pin cancel_grid\[72\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_output.g_stream\[1\].store\[9\]\[12\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_cancel.serving_difference\[15\]$_DFF_P_/SE does not have access point

The script removed the named net's wires and routed again each time, and the
first pass's markers grew from 1,165 to 1,855 and 2,530. The run was stopped
after the third stop. The report of changed nets read "wires of 0
removed", so the changed nets kept their old wires into the route; that is
the first thing to look at. The final stage therefore still takes the
router's block, and the misses of sign-off run 4 stay open.

10. ECO with every wire redrawn
-------------------------------

The ECO's changed nets had already lost their wires when the route started
(its report now reads "1157 nets changed, 0 of them still with wires"),
while every other net kept the router's wires, and the incremental route
stopped on pins of that mix. From commit 6ade8ea the changed nets get new
global routes, every signal wire is removed, and the detailed router draws
them again inside the kept global routes, as the route stage does. That
route ended with no violation after five passes, in 38 minutes and 30 GB on
twelve threads::

    [INFO DRT-0199]   Number of violations = 14837.   (first pass; the route stage had 14,799)
    eco: detailed route left 0 violations

The first round to use it (commit 6ade8ea, sign-off run 6) still moved late
registers to an earlier clock net and sized cells up for setup. Neither
change was visible to its timer, which reads the old extraction, and
sign-off found both::

    fail slew/func/TT: 316.71 ps (at most 60), est_wdata[72]$_DFF_P_/CLK; 148 of 9622 pins over
    fail slew/func/SS: 9 pins over; worst _76751_/A1 0.3397 ns (at most 0.32)
    fail hold/func/FF: -0.067159 ns (at least 0), ... to est_wdata[74]$_DFF_P_/SI; 225 of 29690 endpoints miss

The register ``est_wdata[74]`` hung on ``clknet_3_5_0__48232_``, whose
driver stood 96 um away, and its clock took 107 ps of wire. The driver of
the 24-load net ``net8508`` had been sized up, its net took a new global
route, and the next buffer saw 0.33 ns of slew (setup -13.6 ps at SS).

Buffers, clock gates and flops of every Vt flavour share one footprint and
one set of pins, so a swap changes no wire. From commit 4451242 a late
register's clock branch is made faster by swaps to SLVT, one cell a register
in each pass from the leaf upward, and setup is repaired by Vt swaps alone.
The worst setup paths already ran on SLVT cells, so their launching
registers' branches are swapped as well. The round read::

    eco: pass 1, 93 late registers, 27 clock cells swapped to SLVT
    eco: pass 2, 26 late registers, 23 clock cells swapped to SLVT
    eco: setup pass 1, 5 launching registers, 5 clock cells swapped, worst -1.4 to +7.5 ps
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco edited   setup +7.5 ps  hold +6.0 ps  ... slow -35.7/+41.9 ... (0 over 47.05)

Sign-off run 7 judged that block: hold, port skew and slew passed at every
corner, and setup missed by 0.5 ps at SS on two scan-enable pins, whose
scan_en tree came out 8 ps slower once redrawn. A second round (commit
d4da04d) reads the extraction of the routed ECO block and repairs setup by
Vt swaps alone, with no route. One swap (``place10376``, BUFx10 to SLVT)
moved its timer from -3.4 to +8.6 ps. The global router's database
callbacks crashed that round at the first swap (signal 11 in
``grt::GlobalRouter::addDirtyNet``) until the round opened the router's
incremental mode, as the first round does.

Sign-off run 8 then passed slack at every corner and mode, but found the
two nets of the swapped buffer open::

    fail opens: 2 of 64396 nets open: net10379 (place10374/A on M1 at 68.347 178.002 um does not
         reach place10378/A), net10375 (cancel_prev[125]$_SDFF_PP0_/SE on V1 ... does not reach place10376/Y)

repair_timing removes the wires of every net on a cell that it changes,
although the LEF pins of all 212 cells are the same in the L, R and SL
libraries (compared by script). This is also why the first round's changed
nets had no wires. The second round therefore only lists its swaps, and
flow/eco_swap.tcl makes them on the routed database by odb, which keeps the
wires, and fails if any net loses one.

=========================  ============  ============  ============  ============
Figure                     Routed block  First round   Run 7         Second round
                           (timer)       (timer)       (sign-off)    (timer)
=========================  ============  ============  ============  ============
Setup WNS                  -1.4 ps       +7.5 ps       -0.5 ps       +8.6 ps
Hold WNS                   -20.0 ps      +6.0 ps       pass          +0.7 ps
Registers off the mean,    -23.9/+65.6   -35.7/+41.9   pass          -35.7/+42.0
SS                         ps            ps                          ps
Clock-pin slew             42.9 ps       42.9 ps       pass          42.2 ps
=========================  ============  ============  ============  ============

The timer loads the three corners in one session and reads hold at FF about
9 ps worse than sign-off does.

On the main build the first round of commit 4451242 was started by make
inside the project checks of sign-off run 6, because flow/eco.tcl was
edited while that make ran; the round's code is the same in commit d4da04d.
The second round was run on that database by its own command outside make,
and the ECO stamp was then set by hand (`make -s` of the stage's hash, then
touch). The release run built every stage by make from an empty folder.


11. Hold margin at FF
---------------------

The signed-off block (sign-off run 9) had 0.7 ps of hold slack at FF, on
the scan hop from ``u_sequencer.est_edge[0][46]`` to
``u_sequencer.issue_tag[4]``, and 18 endpoints under 6 ps. A top that times
a block flat has read hold inside it 4 to 6 ps worse than the block alone
(`signoff help closing`), so that margin would not survive integration. The
short paths were scan hops (QN straight to SI) and the SRAM write data, whose
only cell is the launching register, and their launching registers were LVT.

From commit 06132d0 the ECO's Vt round ends with a hold step. Each endpoint
under 8 ps gets the cells of its data path, launching register included,
swapped to the next slower flavour, one cell at a time, as long as setup
through the cell keeps 10 ps, the endpoint's hold improves and the worst
hold loses no more than 0.5 ps. The swaps go into the round's list and are
made by flow/eco_swap.tcl, so no wire changes. On the routed ECO block with
its own extraction, the round read::

    eco: u_sequencer.est_edge\[0\]\[46\]$_DFF_P_ to SDFHx1_ASAP7_75t_R, hold at u_sequencer.issue_tag[4]$_DFF_P_/SI +0.7 to +10.9 ps, worst +1.9 ps
    eco: g_lane\[2\].u_lane.estimate\[0\]\[14\]$_DFF_P_ stays SDFHx1_ASAP7_75t_L, setup through -17.4, ...
    eco: hold pass 1, 81 endpoints under 8.0 ps, 69 cells slowed, worst hold +6.9 ps
    eco: hold pass 3, 2 endpoints under 8.0 ps, 0 cells slowed, worst hold +6.9 ps
    eco edited   setup +8.6 ps  hold +6.9 ps  clock slew 42.2 ps (0 pins over 60)  ... (0 over 47.05)
    eco_swap: 71 swaps, 64172 nets with wires before and 64172 after

All 70 hold swaps are registers, LVT to RVT. Two endpoints stay under 8 ps
(6.9 and 7.1 ps at FF): their launching registers in lane 2 have their scan
enable on the worst setup path, and the RVT register's longer setup time on
SE took that path to -17.4 ps. The first form of the step also swapped
clock buffers, because a path's pins begin with its clock network, and took
the worst hold to -50.7 ps. It was stopped, and the step now starts at the
path's startpoint and refuses a swap that makes the worst hold worse.

The figures below are from the committed step on the main build's ECO
database, read by the round's timer and by an own timing session of one
corner each with sign-off's extraction of the run 9 block (a Vt swap moves
no wire).

==========================  ==================  ==================
Figure                      Before (run 9)      After the step
==========================  ==================  ==================
Hold WNS, FF                +0.70 ps            +6.86 ps
Hold WNS, TT                +6.1 ps             +9.52 ps
Hold WNS, SS                +6.9 ps             +9.65 ps
Hold endpoints under 8 ps,  80                  2
FF
Setup WNS, SS / TT / FF     +8.62 / +105.59 /   +8.62 / +105.59 /
                            +153.25 ps          +153.42 ps
==========================  ==================  ==================

The block was then signed off on the main build (run record *Sign-off runs of the crsic block*,
section 10) and built again from an empty build folder for release 1.1
(run record *Releases of the crsic block*).
