=========================
CRSIC Integration Notes
=========================

Datasheet of the hardened CRS interference canceller for the modem's
integrators.


1 Block
=======

``crsic`` is one flat hardened block on ASAP7. The modem holds eight
instances, one for each of four receive antennas on each of two component
carriers. Each instance takes its grid from the FFT that abuts its west edge
and sends the cleaned grid and the estimates to the equalizer across the
channel on its east edge. ``NUM_CELLS`` (3) and ``SCAN_CHAINS`` (13) are fixed
in the block's RTL, and the block is instantiated without a parameter
override. Each instance decodes all 12 bits of ``apb_paddr``, so the APB
interconnect gives it a separate 4 KB window.

The outline is fixed as shown below. The core lies 1.08 um inside the die on
every side, and its height is 1.5 times its width.

=============================  ============================================
Item                           Value
=============================  ============================================
Die                            161.298 x 241.110 um
Core                           159.138 x 238.950 um
Macros                         eight ``fakeram_256x128``, 16.72 x 84 um each
Signal layers                  M2 to M7
Supply                         ``VDD`` and ``VSS``, straps on M8 and M9
=============================  ============================================


2 Pins
======

The pins are placed by edge as listed below. The hand-off LEF gives the
position and layer of every pin.

=======  ==========================================  ====  ==========  =============================
Edge     Ports                                       Pins  Layers      Position
=======  ==========================================  ====  ==========  =============================
West     ``s_axis_*``                                131   M4 or M6    middle band, facing the FFT
East     ``m_grid_*``, ``m_est_*``                   206   M4 or M6    middle band
North    ``apb_p*``, ``apb_clk``, ``apb_rst_n``      83    M5 or M7    gap between the SRAM pairs
South    ``clk``, ``rst_n``, ``scan_en``             3     M5 or M7    mid-south
South    ``scan_in[12]``, ``scan_out[12]``           2     M5 or M7    beside ``clk``
South    ``scan_in[11:0]``, ``scan_out[11:0]``       24    M5 or M7    one pair under each chain's
                                                                       twelfth of the width
=======  ==========================================  ====  ==========  =============================

The middle band is the core height less the two SRAM rows of 84 um, with 1 um
kept clear of each row. The abstract blocks M1 to M7 over the whole outline.
M8 and M9 carry only the supply straps (section 7), so the top may route its
own M8 and M9 across the block between them.


3 Clocks
========

``clk`` (941 ps) is the clock of the FFT and the equalizer interfaces, and all
three stream interfaces are synchronous to it. ``apb_clk`` (5 ns) has no phase
relation to ``clk``. Both clocks must run while their resets are asserted,
because all flops in the block have a synchronous reset. Other periods must
keep to the limits in the CRSIC Interface, section 1. The block's constraints
use the uncertainties below, with 5% OCV on cells and nets, and 10% on the
SRAMs' delays and on their setup and hold checks.

=============  ========  ==========  =========  ===========
Clock          Period    Setup       Hold       Shift mode
=============  ========  ==========  =========  ===========
``clk``        941 ps    28 ps       8 ps       10 ns
``apb_clk``    5 ns      150 ps      8 ps       10 ns
=============  ========  ==========  =========  ===========

The insertion delay of each clock is counted from an ideal edge at the block's
pin to the register clock pins. Its mean, earliest and latest values and the
largest clock-pin slew are given for each corner in section 12. The top must
balance the registers that exchange data with the block to the arrival at the
block's clock pin plus the mean insertion delay, because the port budgets of
section 5 count from that point. The Liberty models give the tree's range as
the ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, and
the hand-off SDC of each corner repeats the mean in its header.


4 Resets
========

``rst_n`` resets the compute domain and ``apb_rst_n`` the APB domain. Both are
active low and may be asserted asynchronously. Each passes through a
three-flop synchroniser of its domain, so the internal reset takes effect at
the fourth edge of the domain's clock after the input falls, and the logic
runs again from the fourth edge after it rises. Each input must stay low for
at least four cycles of its clock while that clock runs, which is 3.8 ns for
``rst_n`` and 20 ns for ``apb_rst_n``. A shorter pulse may be missed. The
path from each reset pin to its synchroniser is bounded at 941 ps.

The sequences are listed below. The CRSIC Interface, section 8, gives the full
behaviour of each reset.

=====================  ==================================================  ==========================================
Case                   Sequence                                            Result
=====================  ==================================================  ==========================================
Power-up, both         Assert both together with both clocks running.      Both domains at their reset values,
                       Release them in either order. Software writes       ENABLE = 0 until the first apply.
                       the configuration and APPLY once ``apb_rst_n``
                       has ended.
Compute reset alone    Assert ``rst_n`` with the output consumers and      Open packets are cut without TLAST, and
                       the FFT. Software applies the configuration         the active configuration returns to its
                       again after the release.                            defaults. STATUS.CORE_RESET shows that an
                                                                           apply is needed.
APB reset alone        Assert ``apb_rst_n``.                               Registers return to their reset values.
                                                                           The compute domain keeps running on its
                                                                           active configuration.
=====================  ==================================================  ==========================================

The output consumers must share ``rst_n``. A compute reset cuts an open output
packet without TLAST, and a consumer that is not reset with the block would
join the cut packet to the next one. The FFT should share ``rst_n`` as well.
If it keeps sending after a compute reset, the rest of its open packet is
taken as a new packet, which the block discards while ENABLE is 0. An apply
that is still pending when ``rst_n`` ends is taken after the reset (CRSIC
Interface, section 9).


5 Port timing
=============

The port budgets are the specification's and are derived in the CRSIC
Specification, section 7.4. Each is the delay that the outside of an interface
may take, counted from the mean clock arrival at the block's port registers.
The minimum outside delay is 0 on every port. The block's share is the period
less the outside delay and the setup uncertainty. The budgets are listed below.

===================================  =========  ==============  ============
Ports                                Clock      Outside delay   Block share
===================================  =========  ==============  ============
``s_axis_*`` in, ``s_axis_tready``   ``clk``    376 ps          537 ps
``m_grid_*`` out, ``m_grid_tready``  ``clk``    470 ps          443 ps
``m_est_*`` out, ``m_est_tready``    ``clk``    423 ps          490 ps
``apb_p*``                           apb_clk    2.5 ns          2.35 ns
``scan_*`` of chains 0 to 11,        ``clk``    376 ps          537 ps
``scan_en`` in ``func``
``scan_*`` of chain 12 in ``func``   apb_clk    2 ns            2.85 ns
All ports in ``shift``               both       4 ns            5.85 ns or
                                                                more
===================================  =========  ==============  ============

The block is signed off with a ``BUFx4_ASAP7_75t_L`` driver on each input and
a 10 fF load on each output, except 4 fF on the ``s_axis_*`` ports. The paths
from ``scan_en`` to the APB domain are bounded at 2 ns instead, because the two
clocks have no common edge.

In the Liberty models every arc counts from an ideal edge at the clock pin.
With L the mean insertion delay of the port's clock at the corner (section 12)
and S the block share above, the models meet the budgets when their figures
stay within the limits below.

========================  ========================================  ==============================
Arc in the Liberty        Limit                                     Worst figure
========================  ========================================  ==============================
Setup at an input         at most S - L, at SS                      -66.7 ps (m_grid_tready)
Hold at an input          at most L - 8 ps, at FF                   37.1 ps (apb_pwdata[22])
Clock to output, late     at most S + L, at SS                      833.5 ps (scan_out[7])
Clock to output, early    at least L + 8 ps, at FF                  354.5 ps (m_est_tlast)
========================  ========================================  ==============================

The worst figures are read from the models of release 1.3 by
``make views-arcs`` (flow/views/liberty_arcs.py), which takes S from the
``func`` SDC and L from the views. Every limit holds at SS, TT and FF, with
at least 26.6 ps of margin (hold at an input, FF).


6 Output streams
================

Both output streams are fed by one sweep, so one stream can run ahead of the
other only by a bounded lead. An equalizer whose TREADY on one stream waits
for progress on the other must keep to the rule on that lead in the CRSIC
Interface, section 3.3. This is a condition of use of the block, and an
equalizer that breaks it hangs the block.


7 Power
=======

The block has one supply and no power domain. ``VDD`` and ``VSS`` are straps
1.6 um wide at a pitch of 21.6 um for each net, horizontal on M8 and vertical
on M9, across the whole block. The top's grid connects to the M9 straps, whose
positions are in the hand-off LEF. The block's own grid runs from these straps
down through M7, M6 and M5 straps to the M1 and M2 rails, and M5 straps over
each SRAM join its M4 rails.

The specification's static IR-drop limit is 2% of the supply per rail,
counted from the block's pins with each SRAM at 2.0 mW (CRSIC Specification,
section 11). The chip's budget is 2% per rail as well, and the drop of the
top's grid down to the block's pins adds to the block's own. Section 12 gives
the block's drop as a share of the chip's 2%, and the top's grid must keep its
drop within the rest.


8 Scan
======

The block has full scan with 13 chains of at most 800 flops. The chains are
hooked up as shown below.

=================  =====================================  ===========  ===============
Chain              Ports                                  Clock        Flops
=================  =====================================  ===========  ===============
0 to 11            ``scan_in[i]``, ``scan_out[i]``        ``clk``      789 or 790
12                 ``scan_in[12]``, ``scan_out[12]``      ``apb_clk``  153
=================  =====================================  ===========  ===============

The test controller pulses both clocks during shift. Shift runs at 100 MHz
with ``scan_en`` at 1, which also opens every clock gate, and ``scan_en`` must
be 0 in functional mode. Each flop in a chain inverts the shifted data, so the
pattern tool must take the chain lengths and the inversions from the stitched
netlist.

The ``shift`` mode is constrained with both clocks at 10 ns, ``scan_en`` held
at 1 by case analysis and an outside delay of 4 ns on every port, counted
like the functional budgets from the mean clock arrival. In ``func``,
``scan_en`` and the scan ports of chains 0 to 11 count against ``clk`` and
those of chain 12 against ``apb_clk`` (section 5).


9 Spare cells
=============

Spare cells are left in the block for metal-only ECOs. They stand in 56
groups at the centres of an 8 x 11 grid over the core (19.9 um apart in x,
21.7 um in y), leaving out the centres within 3 um of a macro. Each group
has one gate of each kind below and a ``TIELOx1_ASAP7_75t_R`` that holds all
their inputs low. The cells are dont_touch in the database, so an ECO clears
that mark on the cells it uses. They are found by name:
``spare_C_R_KIND``, with grid column C, row R and the kind in the table,
and the group's tie cell ``spare_C_R_tie`` on net ``spare_C_R_low``.

=========  ======  =========================  =====
Function   Kind    Cell                       Count
=========  ======  =========================  =====
INV        inv     ``INVx1_ASAP7_75t_R``      56
BUF        buf     ``BUFx2_ASAP7_75t_R``      56
NAND2      nand2   ``NAND2x1_ASAP7_75t_R``    56
NOR2       nor2    ``NOR2x1_ASAP7_75t_R``     56
AOI22      aoi22   ``AOI22x1_ASAP7_75t_R``    56
OAI22      oai22   ``OAI22x1_ASAP7_75t_R``    56
Total                                         336
=========  ======  =========================  =====


10 Hand-off views
=================

``make views`` writes the views below to ``build/views/`` from the database
that sign-off judges. The file ``manifest.txt`` in the same folder names that
database with its checksum, the commit, and the checksum of each view. Each
hand-off SDC names its database and commit in its header as well.

==========================  ======================================================
View                        Content
==========================  ======================================================
``crsic.gds``               routed layout
``crsic.lef``               abstract with pins, obstructions on M1 to M7 and the
                            supply straps on M8 and M9
``crsic.v``                 final netlist without the physical-only cells
                            (fillers, taps, decaps), tie cells kept
``crsic_physical.v``        final netlist with every cell and the supply
                            connections
``crsic_SS.spef``,          extracted parasitics at each corner
``crsic_TT.spef``,
``crsic_FF.spef``
``crsic_SS.lib``,           timing models at each corner, clock arcs counted
``crsic_TT.lib``,           from an ideal edge at the clock pins
``crsic_FF.lib``
``crsic_func_SS.sdc``,      constraints of the modes ``func`` and ``shift`` at
``crsic_shift_SS.sdc``,     each corner
and so on for TT and FF
==========================  ======================================================

The hand-off SDCs stand alone. The flow's SDC refers its port delays to the
register nearest the mean clock arrival, which it finds on the routed tree.
The hand-off copy gives that register's arrival at its corner as numbers,
with the late arrival in the ``-max`` delays and the early one in the ``-min``
delays, so it gives the same slack at every port. It keeps the input drivers
and output loads of section 5.

``make views`` reads every view back. The abstract and the physical netlist
are read by openroad and compared with the database. The timing models are
read by sta, where the clock-to-output of each arc must fall from SS to TT to
FF and the clock tree paths must equal the tree's latency from an ideal pin.
Each SDC is read by sta on the logic netlist with its SPEF, where it must
match every object and give each port the slack of the flow's SDC.


11 Limits of the models
=======================

The views carry the following limits.

* The SRAM has only a typical view, which every corner uses with a 10%
  derate on its delays and on its setup and hold checks. A top that times the
  block's netlist must derate both, because ``set_timing_derate -cell_delay``
  leaves the macro's checks unchanged and only ``-cell_check`` derates them.
  Figures of paths to and from the SRAMs are estimates.
* The kit's extraction rules hold one RC model, so the three SPEF files are
  the same.
* The timing models are written from the ``func`` constraints, one corner at
  a time and without input drivers. They carry none of the block's derates,
  since write_timing_model writes the same model with and without them, so
  the top must derate the ``crsic`` cell as the block is derated (section 3).
  The ``shift`` mode has no model and is timed on the netlist with its SPEF
  and SDC.
* The models hold only the late clock-to-output. A top that reads hold from
  them takes the smaller of the rise and fall figures of those tables, which
  is optimistic: at FF, ``m_est_tdata[43]`` has 64.2 ps of margin in the model
  against 41.3 ps of hold slack on the netlist under the block's SDC (sign-off
  run 10). The netlist with its SPEF and SDC is the reference for
  hold at the block's outputs.
* Hold inside the block has at least 5.6 ps of slack at FF in both modes
  (section 12). A top that times the block flat can read hold inside it 4 to
  6 ps worse than the block alone, through the clock slew and the parasitics
  at its pins, so the top must time the block flat with its netlist and SPEF.
* Setup and hold at the inputs are single values for an ideal edge at the
  pin, and do not follow the slew that the top delivers.
* The kit's clock-gate models carry a ``when`` condition on the clock arc, so
  OpenSTA passes no clock edge through a gate whose enable or test enable is
  held at 1. With them, ``shift`` leaves every gated register untimed. The
  views are made and checked with copies of the sequential libraries without
  that condition, and the top's ``shift`` timing needs the same.


12 Figures per corner
=====================

The figures below come from release 1.3 (commit ff4a10e): its release run
(``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty
build folder), that run's sign-off power and ir checks at SS and FF, and its
hand-off views. The timing figures of each mode and corner are listed
below.

=====  ======  ===============  ===============  ===============  ===============  ==================
Mode   Corner  Setup WNS        Setup TNS        Hold WNS         Hold TNS         Port-register skew
=====  ======  ===============  ===============  ===============  ===============  ==================
func   SS      +5.1 ps          0.0 ps           +11.9 ps         0.0 ps           31.4 ps
func   TT      +112.5 ps        0.0 ps           +10.2 ps         0.0 ps           23.6 ps
func   FF      +167.6 ps        0.0 ps           +5.6 ps          0.0 ps           19.1 ps
shift  SS      +745.6 ps        0.0 ps           +11.9 ps         0.0 ps           29.8 ps
shift  TT      +814.3 ps        0.0 ps           +10.2 ps         0.0 ps           20.5 ps
shift  FF      +848.9 ps        0.0 ps           +5.6 ps          0.0 ps           16.0 ps
=====  ======  ===============  ===============  ===============  ===============  ==================

The port-register skew limit is 47.05 ps in ``func`` and 500 ps in
``shift``. The clock insertion delays from the block's pins and the largest
slew at a register clock pin, as the hand-off views give them, are listed
below.

=============  ======  ===============  ===============  ===============  ===============
Clock          Corner  Mean             Earliest         Latest           Clock-pin slew
=============  ======  ===============  ===============  ===============  ===============
``clk``        SS      438.8 ps         409.5 ps         470.2 ps         44.6 ps
``clk``        TT      331.4 ps         309.9 ps         355.1 ps         39.2 ps
``clk``        FF      269.6 ps         251.8 ps         288.6 ps         38.7 ps
``apb_clk``    SS      120.0 ps         117.5 ps         122.2 ps         18.1 ps
``apb_clk``    TT      89.1 ps          86.9 ps          90.5 ps          13.1 ps
``apb_clk``    FF      71.7 ps          69.7 ps          73.4 ps          10.8 ps
=============  ======  ===============  ===============  ===============  ===============

Power at full load (back-to-back symbols at four passes) and at idle is
listed below. Sign-off measures power at each corner on its own workload
run, with each SRAM at its Liberty power plus the 2.0 mW of section 7. The
project's idle-power check (``make check-idle-power``) simulates the routed
netlist once and reads every corner on that activity over its full-load and
idle windows, with the SRAM on its typical model at each corner, so its
macro share (14.27 mW at full load, 1.03 mW at idle) is an estimate. The
idle share is that of the standard cells, and its limit of 12% holds at
every corner.

======  ===============  ===============  ===============  ===============  ===============
Corner  Full load,       Full load,       Standard cells,  Standard cells,  Idle share
        sign-off         project check    full load        idle
======  ===============  ===============  ===============  ===============  ===============
SS      43.44 mW         33.15 mW         18.88 mW         1.91 mW          10.11%
TT      46.70 mW         37.21 mW         22.94 mW         1.61 mW          7.01%
FF      52.71 mW         44.33 mW         30.06 mW         2.09 mW          6.94%
======  ===============  ===============  ===============  ===============  ===============

Of the sign-off totals, 16.0 mW is the 2.0 mW that sign-off adds to each
SRAM. The static IR drop of each rail with its share of the chip's 2% is listed
below.

======  ===============  ===============  ===============  ===============
Corner  Drop, VDD        Share of 2%      Drop, VSS        Share of 2%
======  ===============  ===============  ===============  ===============
SS      0.82%            41%              0.53%            26%
TT      0.81%            40%              0.51%            25%
FF      0.86%            43%              0.55%            27%
======  ===============  ===============  ===============  ===============

The size of the routed block is listed below.

==========================  ===============
Item                        Value
==========================  ===============
Placed cells                64,117 (fill, tap and decap cells aside)
Standard-cell area          9,307.5 um2
Macro area                  11,235.8 um2
Utilisation                 54.4% of the 38,026 um2 core
==========================  ===============
