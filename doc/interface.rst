===============
CRSIC Interface
===============

Ports, streams and registers of the CRS interference canceller.


1 Ports
=======

The block has one ingest stream from the FFT, two output streams to the
equalizer, an APB3 register port and the scan ports. The ingest and output
streams are AXI4-Stream on ``clk``, and the register port is on ``apb_clk``.
The two clocks are asynchronous to each other. The ports are listed below.
SCAN_CHAINS is the top's parameter for the number of scan chains. It is 13,
as derived in the CRSIC Specification, section 10.

======================  ====  ===========  ==========  =====================================
Port                    Dir   Bits         Clock       Function
======================  ====  ===========  ==========  =====================================
``clk``                 in    1                        compute clock, 941 ps
``rst_n``               in    1            async       compute reset, active low
``apb_clk``             in    1                        register clock, 5 ns
``apb_rst_n``           in    1            async       register reset, active low
``s_axis_tdata``        in    120          clk         six grid samples, section 2.1
``s_axis_tuser``        in    8            clk         slot ns in [4:0], symbol l in [7:5]
``s_axis_tvalid``       in    1            clk         beat valid
``s_axis_tlast``        in    1            clk         last beat of a symbol
``s_axis_tready``       out   1            clk         ready for a beat, 0 in reset
``m_grid_tdata``        out   120          clk         six cleaned grid samples
``m_grid_tuser``        out   8            clk         TUSER of the symbol
``m_grid_tvalid``       out   1            clk         beat valid, 0 in reset
``m_grid_tlast``        out   1            clk         beat 199
``m_grid_tready``       in    1            clk         consumer ready
``m_est_tdata``         out   64           clk         serving cell's estimates, section 3.1
``m_est_tuser``         out   8            clk         TUSER of the symbol
``m_est_tvalid``        out   1            clk         beat valid, 0 in reset
``m_est_tlast``         out   1            clk         beat 199
``m_est_tready``        in    1            clk         consumer ready
``apb_paddr``           in    12           apb_clk     byte address
``apb_psel``            in    1            apb_clk     select
``apb_penable``         in    1            apb_clk     access phase
``apb_pwrite``          in    1            apb_clk     write
``apb_pwdata``          in    32           apb_clk     write data
``apb_prdata``          out   32           apb_clk     read data
``apb_pready``          out   1            apb_clk     transfer complete, 0 in reset
``apb_pslverr``         out   1            apb_clk     transfer refused
``scan_en``             in    1                        scan shift enable, 0 in function
``scan_in``             in    SCAN_CHAINS              chain inputs
``scan_out``            out   SCAN_CHAINS              chain outputs
======================  ====  ===========  ==========  =====================================

All outputs come from flops. The supply pins ``VDD`` and ``VSS`` are straps on
M8 and M9.

A bound of n cycles counts edges of the named clock and is met by edge n. Edge
1 is the first such edge after the edge that completes the request or raises
the event, or after the input changes. The bounds in cycles hold at the rated
periods. Other periods must keep four ``clk`` periods shorter than one
``apb_clk`` period and an event round trip (section 7) under 216 ``clk``
cycles.


2 Ingest stream
===============

2.1 Beat format
---------------

One beat carries one group of six subcarriers. Beat g of a symbol holds
subcarriers 6g to 6g + 5, numbered as the subcarrier index k of the resource
grid in 3GPP TS 36.211 (Physical channels and modulation). Each sample is a
10-bit two's complement I and Q pair. The bit positions of subcarrier i of a
beat (i = 0 to 5) are given below. The output grid stream uses the same
format.

==============  ==========================
Part            Bits
==============  ==========================
I of sample i   TDATA[20i + 9 : 20i]
Q of sample i   TDATA[20i + 19 : 20i + 10]
==============  ==========================

TUSER is taken from the first beat of a packet, and later beats' TUSER is
ignored. TUSER[4:0] is the slot number ns and TUSER[7:5] the symbol number l
within the slot. ns is not checked, and any value enters c_init as it is.

2.2 Handshake
-------------

A beat is accepted in a cycle with ``s_axis_tvalid`` and ``s_axis_tready``
both high. ``s_axis_tready`` is a flop and does not depend on
``s_axis_tvalid`` in the same cycle. It is high inside a packet, whether the
beats are stored or discarded. Between packets it is high when a grid bank is
free or when the next packet will be discarded (ENABLE = 0). It falls after
the last beat of a stored symbol when no bank is free, and rises in the cycle
after a bank is freed. A bank is freed once the output sweep has read the last
grid word of its symbol, which is a few cycles before the last output beats
leave.

2.3 Framing
-----------

A packet is bound to the active configuration in the cycle that accepts its
first beat (section 6). When the bound ENABLE is 1, the packet is framed as
follows. A symbol ends at TLAST or at its 200th beat, whichever comes first.

- TLAST on beat 199 (the 200th beat) is a normal symbol.
- A short packet (TLAST before beat 199) is dropped and its bank is reused.
  FRAME_ERR is raised.
- A long packet (no TLAST on beat 199) is processed from its first 200 beats.
  The later beats up to and including TLAST are accepted and dropped, with no
  limit on their number. FRAME_ERR is raised once, when beat 199 is accepted
  without TLAST.
- A packet with l other than 0 or 4 raises SYMBOL_ERR when its first beat is
  accepted. If it is framed as a symbol, it is stored and its grid leaves
  unchanged, with zero estimates. A short packet with such an l raises both
  events.

When the bound ENABLE is 0, the packet is accepted and discarded. Its end is
found by the same rules, nothing is stored, and no event is raised.


3 Output streams
================

3.1 Beat format
---------------

Each stored symbol gives one packet of 200 beats on each output stream, beat g
for group g in ascending order, with TLAST on beat 199. Both streams carry the
symbol's TUSER on all beats. Symbols leave in the order in which they were
received. ``m_grid_tdata`` has the format of section 2.1 and holds the cleaned
grid. ``m_est_tdata`` holds the final estimates of lanes 0 and 1 at group g,
16-bit two's complement with 4 fraction bits, as shown below. Lane 1 is zero
when the serving cell has one port, and both lanes are zero for a symbol
error. The arithmetic is given in the CRSIC Specification, section 3.

==============  ==============  ====
Bits            Lane            Part
==============  ==============  ====
[15:0]          0 (port 0)      I
[31:16]         0 (port 0)      Q
[47:32]         1 (port 1)      I
[63:48]         1 (port 1)      Q
==============  ==============  ====

3.2 Handshake and rate
----------------------

A beat is transferred in a cycle with TVALID and TREADY both high. Once TVALID
is high it stays high, and TDATA, TUSER and TLAST stay unchanged, until the
beat is accepted. With both TREADYs high, each stream sends one beat a cycle
from its first beat to TLAST. Otherwise TVALID can fall between the beats of a
packet. Outside packets TVALID is 0.

3.3 Back-pressure
-----------------

The two streams are fed by one sweep, and each has a buffer of K = 11 beats in
the output unit (an output register and ten entries). A stall on one stream
does not stop the other stream's buffered beats, and the sweep issues a group
only while both buffers have room for everything in flight. The lead of a
stream is the number of beats it has delivered beyond the other stream,
counted since the last compute reset. It never exceeds K. While one stream is
stalled, the other reaches a lead of K whenever its consumer accepts beats and
the block has them to send, and then waits.

A consumer may hold either TREADY low for any time. A TREADY that waits for
progress on the other stream may wait only until that stream leads by K = 11
beats. A consumer that waits for more, for example one that holds
``m_grid_tready`` low until it has seen ``m_est_tlast``, hangs the block.


4 APB3 port
===========

The slave decodes the address in the setup phase and registers PRDATA, PSLVERR
and PREADY, so an access phase completes in its first cycle, with no wait
states. PREADY is high only in the access phase. Read data are the register
values at the end of the setup phase. A write takes effect at the edge that
completes its access phase. Whether a write is refused is decided from the
address, the data and PENDING at the end of the setup phase.

An access completes with PSLVERR high and changes nothing in the following
cases:

- any access to an unmapped offset, which includes all offsets with
  ``apb_paddr[1:0]`` not 0 and offset 0x2C (section 5),
- a write with a field out of range (table in section 5),
- a write to SYMBOLS,
- a write to CTRL, SWEEP, DAMP12, DAMP34 or CELLc while PENDING is 1.

All 12 address bits are decoded, so no register has an alias. A refused read
returns 0. Writes to STATUS do not fail. Reserved bits read 0 and are ignored
on write.

An access that completes by edge 3 after ``apb_rst_n`` falls acts normally.
An access whose access phase meets any of edges 4 to r3, where the APB logic
takes its reset (section 8), waits with PREADY 0 and completes at edge r4.
PRDATA is reloaded in each cycle of the waiting access phase, the last time at
edge r3, so such a read returns the reset values, except for BUSY, CORE_RESET
and PENDING, which show their state at edge r3 (section 8.2). A write in such
an access is judged at edge r3 and acts at edge r4. An access whose setup
phase ends at edge r3 or later completes without wait states.


5 Registers
===========

The register map is listed below. Access types are RW (read and write), RO
(read only), W1 (write 1 to act) and W1C (write 1 to clear). A write to any
register other than STATUS replaces all its fields at once, and when one field
is out of range none of them changes.

======  ==========  =======  ===============================  ======  =======  ========
Offset  Register    Bits     Field                            Access  Reset    Range
======  ==========  =======  ===============================  ======  =======  ========
0x00    CTRL        [0]      ENABLE                           RW      0
                    [1]      APPLY (reads PENDING)            W1      0
0x04    STATUS      [0]      BUSY                             RO      0
                    [1]      PENDING                          RO      0
                    [2]      CORE_RESET                       RO      1
                    [8]      FRAME_ERR                        W1C     0
                    [9]      SYMBOL_ERR                       W1C     0
0x08    SWEEP       [2:0]    PASSES                           RW      1        1 to 4
                    [10:8]   SHIFT                            RW      2        1 to 4
0x0C    DAMP12      [8:0]    B1                               RW      256      0 to 256
                    [24:16]  B2                               RW      256      0 to 256
0x10    DAMP34      [8:0]    B3                               RW      256      0 to 256
                    [24:16]  B4                               RW      256      0 to 256
0x20    CELL0       [8:0]    ID (N_ID of the serving cell)    RW      0        0 to 503
                    [17:16]  PORTS                            RW      2        1 to 2
0x24    CELL1       [8:0]    ID                               RW      0        0 to 503
                    [17:16]  PORTS                            RW      0        0 to 2
0x28    CELL2       [8:0]    ID                               RW      0        0 to 503
                    [17:16]  PORTS                            RW      0        0 to 2
0x2C    CELL3       [8:0]    ID (four-cell build only)        RW      0        0 to 503
                    [17:16]  PORTS (four-cell build only)     RW      0        0 to 2
0x30    SYMBOLS     [15:0]   symbols completed                RO      0        wraps
======  ==========  =======  ===============================  ======  =======  ========

CTRL, SWEEP, DAMP12, DAMP34 and CELLc form the shadow configuration, and reads
return the shadow. The block tracks three cells, so offset 0x2C, where a
four-cell build has CELL3, is unmapped. The shadow reaches
the compute domain only by an apply (section 6). A cell with PORTS = 0 is not
tracked, and a lane without a port is masked. A write of CTRL with APPLY = 0
changes ENABLE only, and a write with APPLY = 1 writes ENABLE and starts an
apply that includes the new ENABLE.

BUSY is high while a packet is open at ingest, a symbol is stored or being
processed, or output beats wait to be accepted. It is a synchronised level and
lags the compute domain by up to two ``clk`` cycles and three ``apb_clk``
cycles. CORE_RESET is set by each compute reset and cleared when the compute
domain takes the next staging copy. It therefore reads 1 after power-up until
the first apply.
FRAME_ERR and SYMBOL_ERR are set by their events and stay set until cleared.
SYMBOLS counts the symbols whose output sweep has ended, including symbol
errors, but not dropped or discarded packets. A symbol is counted when its
last group enters the output buffers, so with a stalled stream the count can
run ahead of the last TLAST.


6 Configuration apply
=====================

Software writes the shadow registers, then writes CTRL with APPLY = 1. PENDING
(STATUS[1] and CTRL[1]) is 1 from the edge that completes this write until the
four-phase handshake with the compute domain has returned to idle, which takes
at most seven ``apb_clk`` cycles (five if no synchroniser resolves late)
unless a compute reset intervenes. The compute domain copies the shadow into
its staging register at the third or fourth ``clk`` edge after the
``apb_clk`` edge that completes the APPLY write, and clears CORE_RESET. The
staging copy becomes the active configuration at the end of the next cycle
that starts with no packet open at ingest. With no packet open, this is the
fourth or fifth ``clk`` edge after the APPLY write.

Each packet uses one configuration only, the active one in the cycle that
accepts its first beat. A load of the active configuration at that same edge
comes too late for the packet. The bound configuration is stored with the grid
bank and used for all sweeps of the symbol. Once a read has returned PENDING
= 0, every packet whose first beat is accepted after the read completes uses
the new configuration, with one exception. If a packet was open at any time
from the start of the read's setup phase to its completion, the packet whose
first beat follows its last beat in the next cycle can still use the old one.

Applying ENABLE = 0 stops storing at the next packet boundary. Symbols already
stored are processed with the configuration they were bound to and sent out.
Packets that are bound to ENABLE = 0 are consumed as in section 2.3. Storing
resumes with the first packet that starts after a configuration with ENABLE =
1 has become active.


7 Events
========

Symbol done, framing error and symbol error each cross to the APB domain by a
separate four-phase handshake. When the handshake is idle, STATUS shows an
event within six ``apb_clk`` cycles of the ``clk`` edge that raised it. An
event that arrives while its handshake is open is held and sent by the next
handshake, once the open one has returned to idle. Further events of the class
merge with the held one until then. Two framing errors a few cycles apart
therefore set FRAME_ERR twice, and software that clears the bit between them
sees it set again. Symbols finish at least 216 ``clk`` cycles apart, which is
the period of symbol errors, because they run the output sweep only. This is
well over one round trip of the handshake, so SYMBOLS counts every symbol.


8 Resets
========

Both resets are asserted and released through three-flop synchronisers in
their domain. The edges of the domain's clock are numbered 1, 2, 3 and so on
after the input falls, and r1, r2, r3 and so on after it rises (section 1).
The internal reset takes effect at edge 4, and the logic runs again from edge
r4. The port stages that accept a transfer take and leave their reset one
edge earlier. The edges at which each group of flops takes its reset are
listed below.

====================================================================  ========
Flops                                                                 Edges
====================================================================  ========
Port stages (``s_axis_tready``, PREADY, PSLVERR, APB write decode)    3 to r2
Other flops with a reset, including both TVALIDs                      4 to r3
====================================================================  ========

``s_axis_tready`` and PREADY are therefore 0 at edges 4 to r3, so no beat is
accepted and no access completes while the logic behind the port is in reset.
A transfer that completes by edge 3 meets running logic. A beat accepted at
edge 3 is stored, and the reset then drops it with its packet or symbol
(section 8.1). An APB access that completes at edge 3 acts, including an
APPLY write (section 9). ``s_axis_tready`` rises at edge r3, so the first beat
can be accepted at edge r4. Both TVALIDs fall at edge 4, so an output beat can
still be transferred at edge 4, and they stay 0 until the next output packet.

Each reset must stay low for at least four cycles of its clock while that
clock runs. At power-up both resets are asserted together.

8.1 Compute reset alone
-----------------------

A compute reset (``rst_n``) has the following effects.

- All symbols in flight are lost and both grid banks are freed.
- An input packet open at the reset is dropped without an event. Its
  remaining beats after the reset are taken as a new packet.
- Open output packets are cut without TLAST. The next output packet starts
  at beat 0 of a new symbol.
- The active configuration returns to its defaults, so ENABLE = 0 and all
  packets are consumed and discarded until a configuration is applied.
- CORE_RESET is set. A staging copy that had not become active is lost.
- Events raised in the last cycles before the reset can be lost. The reset
  does not create or repeat an event.
- The APB domain keeps its registers, including the shadow and SYMBOLS.

8.2 APB reset alone
-------------------

An APB reset (``apb_rst_n``) returns all registers to their reset values,
including the shadow, FRAME_ERR, SYMBOL_ERR and SYMBOLS, and withdraws an open
apply request. The compute domain keeps running on its active configuration,
and the symbols in flight and their outputs are unchanged. An event whose
handshake is open at the reset, or that is raised while the reset is in
effect, is not counted. No event is counted twice. CORE_RESET, BUSY and the
acknowledge part of PENDING come through synchronisers without reset, so they
show the compute domain's state throughout the reset. PENDING falls by edge 7
after ``apb_rst_n`` falls.


9 Concurrent requests
=====================

The outcome of each case in which two requests meet on one register, bank or
configuration is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A staging copy is loaded at the edge that accepts a first beat
     - The packet uses the old configuration. The next packet uses the new
       one.
   * - A staging copy is taken while a packet is open
     - It becomes active at the end of the first cycle after the packet's
       last beat.
   * - A second apply is taken before the first has become active
     - The second becomes active and the first is not used.
   * - A configuration write while PENDING is 1
     - PSLVERR, no change. STATUS writes and all reads complete normally.
   * - A second APPLY while PENDING is 1
     - PSLVERR, no second apply.
   * - PENDING falls between the setup and access phases of a write
     - The write is judged by PENDING at the end of the setup phase.
   * - An event sets FRAME_ERR or SYMBOL_ERR at the edge of a W1C write to it
     - The bit stays set.
   * - SYMBOLS or STATUS changes while it is read
     - The read returns the value at the end of the setup phase. The order is
       free.
   * - APB reset while an apply is pending
     - The next symbols use either the old or the new configuration, not a
       mix. The new one is used if the APPLY write completed before the
       internal APB reset took effect (edge 4, section 8).
   * - Compute reset while an apply is pending
     - If the request is still up when the reset ends, the copy is taken
       after it and CORE_RESET clears. Otherwise CORE_RESET stays 1 and the
       apply must be repeated.
   * - Both grid banks hold symbols
     - ``s_axis_tready`` stays low between packets until a bank is freed.
       Packets bound to ENABLE = 0 are still accepted.
   * - One output stream is stalled
     - The other stream runs on until it leads by K beats, then waits
       (section 3.3).
   * - Ingest writes one bank while the engine reads the other
     - No interaction. They do not address the same bank in one cycle.
