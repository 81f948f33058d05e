=========================
CRSIC Integration Notes
=========================

Connecting the CRS interference canceller in the modem.


1 Block and instances
=====================

``crsic`` is one flat hardened block. The modem holds eight instances, one for
each of four receive antennas on each of two component carriers. Each instance
takes its grid from the FFT that abuts its west edge and sends the cleaned
grid and estimates to the equalizer across the channel on its east edge.
``NUM_CELLS`` (3) and ``SCAN_CHAINS`` (13) are fixed in the block's RTL, and
the block is instantiated without a parameter override. Each instance decodes
all 12 bits of ``apb_paddr``, so the APB interconnect gives it a separate 4 KB
window.


2 Clocks and resets
===================

``clk`` (941 ps) is the clock of the FFT and the equalizer interfaces, and all
three stream interfaces are synchronous to it. ``apb_clk`` (5 ns) has no phase
relation to ``clk``. Both clocks must run while their resets are asserted,
because all flops in the block have a synchronous reset.

``rst_n`` and ``apb_rst_n`` may be asserted asynchronously. Each must stay low
for at least four cycles of its clock. The block synchronises both edges
internally, so a shorter pulse may be missed. At power-up both resets are
asserted together.

The output consumers must share ``rst_n``. A compute reset alone cuts an open
output packet without TLAST, and a consumer that is not reset with the block
would join the cut packet to the next one. The FFT should share ``rst_n`` as
well. If it keeps sending after a compute reset, the rest of its open packet
is taken as a new packet, which the block discards while ENABLE is 0 after the
reset. After a compute reset, software must apply the configuration again, and
STATUS.CORE_RESET shows that this is needed. ``apb_rst_n`` may be asserted
alone, and the compute domain then keeps running on its active configuration.
The CRSIC Interface, section 8, gives the full behaviour of each reset.


3 Port timing
=============

The port budgets are the specification's and are derived in the CRSIC
Specification, section 7.4. The outside of each interface must meet the delays
below, counted from the mean clock arrival at the block's port registers. The
hand-off timing views give the block's share.

====================================  ==========================================
Interface                             Outside delay, inputs and outputs
====================================  ==========================================
Ingest from the FFT (``s_axis_*``)    376 ps
Cleaned grid (``m_grid_*``)           470 ps
Estimates (``m_est_*``)               423 ps
Registers (``apb_p*``)                2.5 ns
Scan ports in ``func``                40% of the period, 376 ps on ``clk`` and
                                      2 ns on ``apb_clk`` for the APB chain
All ports in ``shift``                40% of the 10 ns shift period
====================================  ==========================================

The TREADY inputs and outputs have the budgets of their streams' data, and
``scan_en`` counts against ``clk``. The block's timing assumes a
``BUFx4_ASAP7_75t_L`` driver on each input and a 10 fF load on each output,
except 4 fF on the ``s_axis_*`` ports.


4 Output streams
================

Both output streams are fed by one sweep, and each has a buffer of K = 11
beats (CRSIC Interface, section 3.3). While one stream is stalled, the other
delivers at most K beats ahead of it and then waits. The equalizer must
therefore accept beats on each stream without waiting for more than K beats of
progress on the other. A consumer that holds ``m_grid_tready`` low until it
has seen ``m_est_tlast`` hangs the block. The equalizer's conformance to this
rule is not yet confirmed.


5 Power
=======

The supply pins ``VDD`` and ``VSS`` are straps on M8 and M9 across the whole
block, and the top's grid connects to them on M9. The block has one supply and
no power domain. Its static IR-drop limit is 2% per rail, counted from the
block's pins with each SRAM at 2.0 mW (CRSIC Specification, section 11). The
drop of the top's grid down to these pins adds to the block's drop, so the
modem's IR budget must share the drop between the two levels.


6 Pins
======

The pins are placed by edge as listed below. Exact positions and layers are in
the hand-off LEF.

=======  ==================================================  ======================
Edge     Pins                                                Placement
=======  ==================================================  ======================
West     ``s_axis_*``                                        middle band, facing
                                                             the FFT
East     ``m_grid_*``, ``m_est_*``                           middle band
North    ``apb_*``, ``apb_clk``, ``apb_rst_n``               centre gap
South    ``clk``, ``rst_n``, ``scan_en``                     mid-south
South    ``scan_in``, ``scan_out`` of the APB chain          beside ``clk``
South    ``scan_in``, ``scan_out`` of the compute chains     one pair under each
                                                             chain's column
=======  ==================================================  ======================

Signal pins are on M4 to M7, and no signal of the block is routed above M7.


7 Scan
======

The block has full scan with 13 chains of at most 800 flops. The 12 compute
chains (``scan_in[11:0]``, ``scan_out[11:0]``) are clocked by ``clk``, and the
last chain (``scan_in[12]``, ``scan_out[12]``) holds the APB domain on
``apb_clk``, so the test controller pulses both clocks during shift. In the
placement run the compute chains hold 772 or 773 flops and the APB chain 153
(run record *Placement runs of the crsic block*, section 1). Shift runs at
100 MHz with ``scan_en`` at 1, which also opens all clock gates. ``scan_en``
must be 0 in functional mode. Each flop in a chain inverts the
shifted data, so the pattern tool must take the chain lengths from the
stitched netlist.


8 Hand-off views
================

``make views`` builds the hand-off views, with the flow stages they depend
on, and writes them to ``build/views/``. The views are listed below.

=========================  ===================================================
View                       Content
=========================  ===================================================
GDS                        routed layout (``crsic.gds``)
LEF                        abstract with pins, obstructions and supply straps
                           (``crsic.lef``)
Liberty                    timing models of the routed block at the slow and
                           fast corners (``crsic_slow.lib``, ``crsic_fast.lib``)
Netlist                    final Verilog netlist with scan (``crsic.v``)
SPEF                       extracted parasitics of the routed block
                           (``crsic.spef``)
SDC                        constraints of the modes ``func`` and ``shift``
                           (``crsic_func.sdc``, ``crsic_shift.sdc``)
=========================  ===================================================

The figures measured so far are kept in the run records.
