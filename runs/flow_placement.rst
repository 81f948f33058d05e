Placement runs of the crsic block
=================================

1. Design and settings
----------------------

The block was placed from the RTL as it stood at 01:19 (three tracked cells)
with SCAN_CHAINS raised to 13 on the command line, because the RTL's 12 ports
leave 11 chains for 9,267 clk flops, one short of the 800-flop limit. The flow
is flow/config.mk at the SS corner for synthesis and at SS and FF for repair.
The table below gives the synthesis and placement figures of that run.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Synthesised cells              52,968 and 8 SRAMs
Flops                          9,420 (9,267 on clk, 153 on apb_clk)
Clock gates                    87 ICGx1 (4,889 flops gated by synthesis)
Flops behind a clock gate      9,297 of 9,420 (98.7%)
Standard cell area             7,217 um2, 8,132 um2 with scan flops
Core outline                   154.656 x 232.200 um (die 156.816 x 234.360)
Placed cells                   53,633, 8,243 um2
Utilisation after placement    54.2%
Threshold voltages             RVT 60.6%, LVT 26.7%, SLVT 12.7%
Scan chains                    12 of 772 or 773 clk flops, one of 153
=============================  ==============================================

2. Lost exception pins after the scan swap
------------------------------------------

The first placement read WNS -1,885 ps at APB endpoints that had 1,895 ps of
slack after global placement::

    apb_pslverr$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  917.72 2792.89 -1875.17 (VIOLATED)
    set_max_delay -ignore_clock_latency -from [get_clocks {apb_clk}] 940.9999

The scan swap destroys each DFFHQN and creates its SDFH under the same name,
which drops the D pins that the crossing exceptions name. The SDC that ORFS
writes after the floorplan then holds set_max_delay -from apb_clk with no -to,
a blanket bound of 941 ps on every apb_clk path. The floorplan target now
copies flow/crsic_func.sdc over 2_floorplan.sdc, so that the later stages
resolve the exceptions against the scan flops.

3. scan_en on both clocks
-------------------------

With input delays on scan_en against both clocks, the floorplan repair read
WNS -2,078 ps at the SE pins of the clock gates (u_gate_cancel.u_icg/SE):
the apb_clk launch was timed against clk capture, and the two periods (941 and
5,000 ps) have no common edge. scan_en is now referred to clk alone, and its
apb_clk endpoints carry set_max_delay 2000 with set_false_path -hold.

4. Timing after placement
-------------------------

Worst setup slack at SS in func mode, with ideal clocks, 5% derates, the SRAM
at 10% and the setup uncertainty, read by OpenSTA on 3_place.odb with the
committed SDC, is given below for each run.

==================================  ===========  ==========  ===========
Run                                 WNS (ps)     TNS (ps)    Hold FF (ps)
==================================  ===========  ==========  ===========
Four cells, global placement        -193         -35,328     -8.5
Four cells, lost exceptions         -1,885       -298,632    not read
Three cells, placed                 -4.5         -21.5       -6.6
Three cells, scan flops resizable   -4.6         -5.2        not read
==================================  ===========  ==========  ===========

The worst path after placement is in crsic_lane, the damping adder of lane 4,
22 levels from g_lane[4].u_lane.damp_carry[0][29] to g_lane[4].u_lane.value[27]
(889 ps against 884 required). Its start flop, an SDFHx1, drove 20.8 fF with a
206 ps slew, because the platform bars SDF* and the resizer could not size the
scan flops. The repair hooks now lift that bar for SDFH*, which took TNS from
-21.5 to -5.2 ps. The next paths are the smoother loop
(g_lane[3].u_lane.state[0][15], -4.1 ps) and the cancellation sums
(u_cancel.sum_re[2][19], -3.0 ps). The four-cell netlist of 00:13 missed by
193 ps after global placement on the smoother loop, from
g_lane[0].u_lane.shift_select[2] through 25 levels to g_lane[1].u_lane.state,
where flat synthesis had merged the shift selects of all lanes into one flop
with a fanout of 34.

5. Clock tree
-------------

The tree was built on the second three-cell placement with the clock wire
estimate on M5 and BUFx12, BUFx8 and BUFx4, and the SDC read again with the
tree built before repair. The mean register arrival at SS was 447 ps. A first
attempt took the eight SRAM clock gates off the tree and hung each on the tree
net nearest to 50 ps ahead of the registers, but every net within 40 um of a
macro arrived at 450 ps or later, and none lay within 40 um of
u_sram_ea1.u_gate.u_icg::

    Clock: mean register arrival 447.1 ps, SRAM gate target 362.1 ps
    Clock: u_sram_ea0.u_gate.u_icg on clknet_3_3__leaf__47340_, 458.1 ps, 35.9 um
    [ERROR FLW-0921] Clock: no tree net within 40.0 um of u_sram_ea1.u_gate.u_icg

The SRAM gates therefore stay on the register tree for now, and the early
branch needs buffers of its own from the root. After repair the tree stage
read the figures below, with parasitics estimated from placement.

===============================  =================================
Item                             Value
===============================  =================================
Setup WNS / TNS at SS            -27.6 ps / -80.4 ps
Hold WNS at FF                   -41.1 ps (RSZ-0064, not repaired)
Endpoints with hold violations   5,101 before repair
Hold buffers inserted            25
Tree stage run time              7.4 minutes on 8 threads
===============================  =================================

The setup miss is the smoother loop of lane 4 (g_lane[4].u_lane.state[0][30],
-27.6 ps) and the test enable of the edge-register gate (u_gate_edge.u_icg/SE,
-13.1 ps), whose clock pin sits near the root at 195 ps while scan_en keeps
its 376 ps budget. All hold endpoints but one have at least 9 ps of slack. The
one is scan_in[4] into u_reset_sync_clk.stage1/SI, which starts chain 4: the
port counts from the mean arrival (270 ps at FF) while that flop is clocked at
378 ps, and seven hold buffers left it at -40.8 ps.

7. Global routing
-----------------

Global routing on the tree database (M2 to M7) ended without overflow, as the
report below shows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              426171        134591           31.58%             0 /  0 /  0
    M3              806186        261007           32.38%             0 /  0 /  0
    M4              678028        113050           16.67%             0 /  0 /  0
    M5              754113         94362           12.51%             0 /  0 /  0
    M6              679245         61678            9.08%             0 /  0 /  0
    M7              689217         14599            2.12%             0 /  0 /  0
    Total          4032960        679287           16.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 491754 um

Repair on the global-route parasitics left setup at -24.4 ps on 8 endpoints
(TNS -62 ps), again on the smoother loop (g_lane[3].u_lane.state[0][15]).
Pin access took 7.2 minutes of the stage.

8. Not run or not checked
-------------------------

The placement figures rest on the typical-only SRAM model and are estimates.
Detailed routing was not started, because hold missed by 41 ps after the
tree. The RTL changed again at 01:36 (five network stages, output depth 11).
Its synthesis gives 53,878 cells and 9,622 flops, but it was not placed here.
The chain 5 pin region of pins.tcl was corrected after this run, so the
committed floorplan differs from the one measured in the placement of scan_in[5]
and scan_out[5] only.
