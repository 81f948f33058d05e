===================
CRSIC Specification
===================

LTE CRS interference canceller for one receive antenna, ASAP7, 1.0625 GHz.


1 Design
========

The CRS interference canceller (CRSIC) receives the frequency grid of one
receive antenna of a 20 MHz LTE carrier with normal cyclic prefix, one
CRS-bearing OFDM symbol at a time. It estimates the channel of CRS ports 0 and
1 of up to three tracked cells, removes the neighbour cells' pilots from the
grid, and passes the cleaned grid and the serving cell's estimates to the
equalizer. The modem holds eight instances, one for each of four receive
antennas on each of two component carriers.

The block ``crsic`` is hardened flat on ASAP7. The compute clock ``clk`` runs
at 1.0625 GHz and the APB3 register port runs on a separate, asynchronous 200
MHz clock ``apb_clk``. Ports, registers and all behaviour seen at them are
specified in the CRSIC Interface.

A symbol holds 1,200 subcarriers, which arrive as 200 groups of six, one group
per input beat. In a CRS-bearing symbol each cell-port has one pilot in each
group, at position pos = (v + N_ID mod 6) mod 6 within the group. Here v = 0
for port 0 in symbol 0 and for port 1 in symbol 4, and v = 3 otherwise. The
pilot comb index is therefore the group index g, and a sweep over the symbol
processes one group per cycle.

The parameter ``NUM_CELLS`` sets the number of tracked cells. The
specification allows 3 or 4, and the block uses 3. The trial synthesis gave
65,028 cells with four tracked cells and 53,312 with three, and three come
nearest the specification's size of about 50,000 placed cells (run record
*Trial synthesis and the number of tracked cells*). The group rate does not
depend on it. Cell 0 is the serving cell. Lane i = 2c + p serves port p of
cell c, so the block has 2 NUM_CELLS = 6 lanes. A lane is active when p is
less than the cell's PORTS setting. An inactive (masked) lane contributes
nothing to the cancellation and gives zero estimates. The configuration word
keeps four cell slots, and the slot of cell 3 stays at its defaults.

The specification's targets are listed below.

======================================  ========================================
Item                                    Target
======================================  ========================================
Compute clock                           1.0625 GHz (941 ps) at SS, 0.63 V, 100 C
                                        with OCV, hold also at FF
APB clock                               200 MHz, asynchronous to ``clk``
Latency, four passes, outputs ready     at most 2,100 cycles, last input beat
                                        to last output beat
Size                                    about 50,000 placed cells and eight
                                        256 x 128 SRAMs (corrected planned
                                        size in section 12.1)
Scan                                    full scan, at most 800 flops a chain,
                                        APB domain on a separate chain, shift at
                                        100 MHz
Outline                                 rectangle, height to width 3:2, 54%
                                        utilization
Layers                                  signals M1 to M7 (M2 to M7 used), grid
                                        on M8 and M9
Vt mix                                  SLVT at most 35% of cells
Static IR drop                          2% per rail, each SRAM at 2.0 mW
Idle standard-cell power                at most 12% of full load
Clock gating                            at least 90% of flops behind gates
======================================  ========================================


2 Processing
============

With N passes (PASSES = 1 to 4) a symbol is processed by the sweeps F1, B1,
F2, B2 and so on to FN, BN, followed by the output sweep O. Each sweep visits
all 200 groups. The work of each sweep is given in the table below.

===========  ==========  ======================================================
Sweep        Order       Work per group g
===========  ==========  ======================================================
Forward Fn   ascending   Regenerate each active lane's pilot from P, its
                         previous-pass estimate. Subtract the other lanes'
                         pilots at each lane's position, despread, run the
                         forward smoother and write F.
Backward Bn  descending  Read F, run the backward smoother, damp against P and
                         write C, the current-pass estimate.
Output O     ascending   Regenerate the active neighbour lanes' pilots from the
                         final estimate, remove them from the grid, round,
                         saturate and send both output streams.
===========  ==========  ======================================================

Pass 1 takes P as zero, so F1 does no cancellation. Pass n damps with Bn. No
state is carried from one symbol into the next.

Each symbol's context is kept with its grid bank. It consists of TUSER of the
first beat and the configuration that the symbol was bound to at ingest (CRSIC
Interface, section 6). The pilot positions and seeds are computed when the
sequencer starts the symbol and are held until its output sweep ends, so the
next symbol can be received into the other bank in the meantime.

A symbol with l other than 0 or 4 is a symbol error. It is stored and runs the
output sweep only, with all lanes masked, so its grid leaves unchanged and its
estimates are zero.


3 Arithmetic
============

The reference model (``model/crsic_model.py``), the RTL and the testbench
follow the rules of this section bit for bit. The shift >>> is arithmetic and
rounds towards minus infinity. sat\ :sub:`n` clamps to the n-bit two's
complement range. Each rule applies to the I and Q parts separately, except
where a complex product is written.

3.1 Formats and rules
---------------------

The quantities and their rules are listed below. The beat format of the grid
is given in the CRSIC Interface, section 2.

=================  =============================================================
Quantity           Format and rule
=================  =============================================================
Grid sample Y      10-bit signed I and Q, in grid steps.
Estimates          H, F, P and E are 16-bit signed I and Q with 4 fraction bits
                   (unit 1/16 of a grid step).
Pilot s            s = (1 - 2c(2m')) + j(1 - 2c(2m'+1)) with m' = g + 10. Both
                   ports of a cell use the same s.
Regenerated        R = P s, 18-bit signed, exact. P = -32768(1+j) with s = -1+j
pilot R            would give Re R = 65,536, which is the reason for the 18th
                   bit.
Position sum S     S(p) is the sum of R over the active lanes at position p,
                   21-bit signed. In sweep O only the active lanes of cells 1
                   to NUM_CELLS-1 are summed.
Despread X         X = sat\ :sub:`16`\ (((16 Y(pos) - S(pos) + R) conj(s)) / 2).
                   The halving is exact, because the I and Q parts of each R
                   have the same parity.
Forward smoother   H(0) = X(0), then H(k) = H(k-1) + ((X(k) - H(k-1)) >>>
                   SHIFT) for k = 1 to 199, with SHIFT from 1 to 4.
Backward smoother  The same rule over the forward output F in descending
                   order, starting with F(199).
Damping            E = sat\ :sub:`16`\ (P + ((Bn (H - P) + 128) >>> 8)), with H
                   the backward output. Bn is unsigned 0 to 256 (b = Bn/256),
                   H - P is 17-bit signed and the product 27-bit signed.
Cleaned grid       sat\ :sub:`10`\ ((16 Y(p) - S(p) + 8) >>> 4) for each
                   subcarrier p of the group, with S as in sweep O.
Estimate output    E of the final pass for lanes 0 and 1, zero for a masked
                   lane.
=================  =============================================================

The smoother's output stays between the smallest and largest input, so it
needs no saturation. With Bn = 256 the damping gives E = H, and with Bn = 0 it
gives E = P.

With three cells at most three lanes share a position, because the two ports
of a cell never do. The testbench's vectors saturate one part of an estimate
but never both at once, so they reach Re R = 40,848, beyond 16 bits, but not
65,536. Only the model's own test covers R = 65,536. R keeps its 18 bits and S
its 21 bits.

3.2 Pilot sequence
------------------

The pilots follow 3GPP TS 36.211 (Physical channels and modulation), sections
6.10.1 and 7.2, with the pilots taken as ±1±j. The Gold sequence and its seed
are given below.

==========  ====================================================================
Item        Definition
==========  ====================================================================
c(n)        x1(n + 1600) xor x2(n + 1600)
x1          x1(n + 31) = x1(n + 3) xor x1(n), with x1(0) = 1 and x1(1 to 30) = 0
x2          x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n), with
            x2(0 to 30) the bits of c_init, bit 0 first
c_init      2^10 (7 (ns + 1) + l + 1) (2 N_ID + 1) + 2 N_ID + 1, with ns and l
            from TUSER and N_ID from the cell's ID field
==========  ====================================================================

The largest c_init (ns = 31, l = 7, N_ID = 503) is 239,231,983, which is below
2^31. For N_ID = 0, ns = 0 and l = 0, group 0 must give s = -1+j.

Group 0 uses c(20) and c(21). A seed unit therefore computes, once per symbol
and cell, c_init and the state of x2 at n = 1,620, which is c_init advanced by
1,620 steps (a constant 31 by 31 matrix over GF(2)). At the start of each
ascending sweep each cell's generator is rewound. x1 is loaded with its state
at n = 1,620, which is a constant because x1 does not depend on c_init, and x2
with the jumped seed. Both registers then advance two steps a cycle.

3.3 Smoother loop
-----------------

The smoother is computed as H(k) = ((2^SHIFT - 1) H(k-1) + X(k)) >>> SHIFT,
which equals the rule in section 3.1 for all integers. It puts one
carry-propagate adder in the loop, because SHIFT is constant during a symbol.
X(k) is taken from a register beside the loop. Section 7.2 gives the loop's
timing budget.


4 Memories
==========

The block uses eight ``fakeram_256x128`` macros (single port, 218 ps clock to
output, 50 ps setup and hold, typical view only), each behind the wrapper
``crsic_sram``. Their roles are listed below.

============  ======================  =================================================  =====
Macros        Role                    Word layout                                        Words
============  ======================  =================================================  =====
G0, G1        grid ping-pong          one beat a word at address g, bits 119:0           200
EA0, EA1      estimate pair A         lanes 0 to 3 in EA0, lanes 4 and 5 in EA1, lane i  200
                                      at bits 32(i mod 4) + 31 to 32(i mod 4), I low,
                                      EA1 bits 127:64 written as zero
EB0, EB1      estimate pair B         as pair A                                          200
FS0, FS1      forward scratch F       as pair A                                          200
============  ======================  =================================================  =====

Pass n writes its estimates C to pair A when n is odd and to pair B when n is
even, and reads P from the other pair. The output sweep reads the pair written
last (A for odd N, B for even N). The accesses in each sweep are shown below.
No macro is read and written in the same sweep, so single-port macros suffice.

=====  =========================  ============  ==============  ======
Sweep  Grid (processing bank)     P pair        C pair          F pair
=====  =========================  ============  ==============  ======
Fn     read                       read (n > 1)  idle            write
Bn     idle                       read (n > 1)  write           read
O      read                       idle          read (final)    idle
=====  =========================  ============  ==============  ======

Ingest writes the other grid bank at any time, and the two ports do not
address the same bank in one cycle. The first read of a sweep reaches its
macro one cycle after the previous sweep's last write. Read data is valid in
the cycle after the read and, because each macro's clock is gated by its chip
enable, holds until the next access. The read data are registered at the macro
edge, and at least two register stages lie between a macro and any lane's
loop.


5 Latency and throughput
========================

For an isolated symbol at four passes with both output TREADYs high, the last
output beat must leave at most 2,100 cycles after the last input beat. The
count below follows the RTL's pipeline stages. Before the first sweep, three cycles write
the last grid word, mark the bank full and start the seed unit, which takes
NUM_CELLS + 2 cycles, and one more cycle enters the sweep. Each sweep takes 200
issue cycles and then drains through four read stages (address register,
macro read, edge register, stage register), the cancellation network (five
stages, skipped by backward sweeps) and a lane (three stages forward, four
backward). The next sweep issues in the cycle after the last group leaves the
lanes. The output sweep ends when its last group has passed the network and
the output register (one stage). The budget of the plan and the count from the
RTL are compared below.

====================================  ==========  ===========================
Step                                  Plan        RTL
====================================  ==========  ===========================
Last input beat to the first issue    8           3 + 5 + 1 = 9
Forward sweep                         211         200 + 4 + 5 + 3 = 212
Backward sweep                        210         200 + 4 + 4 = 208
Four passes                           1,684       4 x (212 + 208) = 1,680
Output sweep to the last beat         209         199 + 4 + 5 + 1 = 209
Total                                 1,901       1,898
====================================  ==========  ===========================

The RTL's count leaves 2,100 - 1,898 = 202 cycles of margin, about 22 cycles
for each of the nine sweep turn-arounds. At 941 ps, 1,898 cycles take 1.79 us
against a limit of 1.98 us. The testbench prints the largest latency over its
isolated four-pass symbols as ``FIGURE latency_cycles N``, and sign-off holds
it to the limit ``bench_max_latency_cycles``.

Under back-to-back symbols the engine is the bottleneck, while a symbol
arrives in 200 beats. Ingest therefore stalls when both grid banks are full.
The next symbol's first issue follows the output sweep's first issue by
200 + 4 + 5 = 209 cycles to the last group, one to start the seed unit,
NUM_CELLS + 2 in it and one to enter the sweep, that is 216 cycles. A
four-pass symbol thus takes 1,680 + 216 = 1,896 cycles. The measured values
are given below and agree with these counts.

========================================  ==============  ========================
Measured                                  Cycles          Source
========================================  ==============  ========================
Latency, isolated four-pass symbol        1,898           bench run
                                                          ``+test=workload``
Symbol period, back to back, four passes  1,896           bench run
                                                          ``+test=workload``
========================================  ==============  ========================

In the handset the block runs for about 2 us at intervals of 214 us or more
and is idle otherwise.


6 Units
=======

The units and the plan's first cell estimates (synthesised, before buffering)
are listed below.

======================  ========================  =================================================  =========
Unit                    Module                    Function                                           Cells
======================  ========================  =================================================  =========
Ingest                  ``crsic_ingest``          AXI4-Stream slave, framing, bank select with       0.8k
                                                  context per bank, grid write
Seeds                   ``crsic_pilot_seed``      c_init, x2 jump and positions, one cell a cycle    1.0k
Pilot generators        ``crsic_pilot_gen``       two Gold bits a cycle, rewind                      0.5k
                        (NUM_CELLS)
Cancellation network    ``crsic_cancel``          R of each lane, sums per position, lane            11k
                                                  select, despread, five stages
Lanes                   ``crsic_lane``            smoother for both directions, damping with a       13k
                        (2 NUM_CELLS)             pipelined 17 x 9 multiply
Output                  ``crsic_output``          neighbour removal, rounding, saturation, two       3k
                                                  stream masters with buffers of 11 beats
Sequencer               ``crsic_sequencer``       sweep schedule, memory roles, edge and stage       0.8k
                                                  registers, clock gate enables
Registers               ``crsic_apb_regs``        APB3 slave, configuration shadow, status           1.2k
Crossings               ``crsic_config_cdc``      apply handshake and staging copy, event            0.6k
                                                  handshakes, status synchronisers
Wrappers                ``crsic_sram``,           macro behind a clock gate, ICG, two-flop
                        ``crsic_clock_gate``,     synchroniser, reset synchroniser
                        ``crsic_sync``,
                        ``crsic_reset_sync``
Total                                                                                                about 32k
======================  ========================  =================================================  =========

The RTL is well above this estimate. Its trial synthesis gave 53,312 cells
with three tracked cells (run record *Trial synthesis and the number of
tracked cells*), and the placement run placed 53,633 cells from 52,968
synthesised ones (run record *Placement runs of the crsic block*, section 1).

The network forms, for each position p and part, the sum S(p) of R over the
active lanes at p, and then each lane's X from Y(pos) - S(pos) + R. The
120-bit grid word and the 256-bit estimate words fan out to all lanes, so they
are registered before the network.

The lanes take a backward flag from the sequencer, which selects their output
stage and the damped value. It rises in the cycle after the first group of a
backward sweep reaches the lanes and falls one cycle after the sweep ends.
Without this guard it would rise in the second cycle of the sweep. The guard
never changes an output. A backward sweep starts only when the last group of
the forward sweep leaves the lanes, and no group follows that one, because a
forward sweep issues its 200 groups in consecutive cycles. The first backward
group enters the lanes in the fifth cycle of the sweep and reaches their last
two stages in the eighth. The two forms of the flag differ only in the second
to fifth cycles, and a lane's output depends on the flag only through a group
in its last two stages, in the same or the next cycle. No test can therefore
fail without the guard, and a testbench monitor checks in every run that it
acts only on empty lanes (run record *Verification runs outside sign-off*,
section 3).


7 Clocks and timing
===================

7.1 Clocks, corners and modes
-----------------------------

The two clocks are asynchronous to each other. Their constraints are given
below.

=============  ========  ===================  ================  ========  =================
Clock          Period    Setup uncertainty    Hold uncertainty  Pin       Shift mode period
=============  ========  ===================  ================  ========  =================
``clk``        941 ps    28 ps                8 ps              south     10 ns
``apb_clk``    5 ns      150 ps               8 ps              north     10 ns
=============  ========  ===================  ================  ========  =================

Setup is timed at SS (0.63 V, 100 C) and hold at FF, each with extracted
parasitics and 5% OCV on cells and nets. The SRAM has only a typical view, so
its delays and its setup and hold checks are derated by 10% and its figures
are estimates. The modes are ``func`` and ``shift`` (both clocks at 10 ns,
``scan_en`` = 1).

7.2 Smoother loop
-----------------

The loop from the H register through the adder and shift back to H sets the
clock, because each estimate is made from the one before and cannot be
pipelined. Its budget, with SDFHx1 (LVT, SS) figures from the library, is
derived below.

=============================================  ===
Item                                           ps
=============================================  ===
Period                                         941
Setup uncertainty                              -28
Setup of the scan flop, D input                -45
Path delay after the 5% late derate            868
Path delay before the derate (868 / 1.05)      827
Clock to Q at about 6 fF                       -85
Logic and wires                                742
=============================================  ===

The loop starts and ends at the same register, so the common clock path costs
no OCV. The design review estimated the whole loop at about 720 ps, against
the 827 ps available. In the first placement run the loop missed setup at SS
by 27.6 ps after the clock tree and by 24.4 ps after global routing (run
record *Placement runs of the crsic block*, sections 5 and 7). On the
signed-off block of the reset repair every setup path at SS, the loop
included, meets with at least 5.1 ps (run record *Reset repair of the crsic
block*, section 5).

7.3 SRAM paths
--------------

The macro clocks are to be fed from a separate branch, about 50 ps ahead of
the register tree, measured after the macro's clock gate. The read path then
has 941 - 28 - 45 - 1.1 x 218 + 50 = 678 ps from the macro pin to the edge
register, which is left for wires. The write and address path has
941 - 28 - 1.05 x 85 - 1.1 x 50 - 50 = 719 ps for the grid write mux and the
wires. At FF the macro's 50 ps hold plus 10% and 8 ps of uncertainty needs
63 ps, which the 50 ps of skew and a clock to Q of about 30 ps cover. Without
the early branch, each of the 1,104 macro inputs would need several hold
buffers.

In the first placement run no tree net near the macros arrived early enough
(run record *Placement runs of the crsic block*, section 5), so the branch is
built by the clock stage as a buffer chain of its own from beside the root
to each macro's clock gate. Its stages are added and switched between LVT
and RVT until the macro pin leads the register mean at SS and FF. On the
block of the reset repair the lead is 38.9 to 61.7 ps at SS and 34.4 to
50.5 ps at FF (run record *Reset repair of the crsic block*, section 5), so
some macros run short of the 50 ps and others past it. Setup and hold at
the macro pins, with the macro's checks derated by 10%, are met at every
corner in sign-off.

7.4 Port budgets
----------------

The port budgets are the specification's and count from the mean clock arrival
at the port registers. The share left inside the block is the period less the
outside delay and the setup uncertainty, as shown below.

=================================  ===============  =========  ===============
Ports                              Outside delay    Clock      Inside share
=================================  ===============  =========  ===============
``s_axis_*`` in and out            376 ps           ``clk``    537 ps
``m_grid_*`` out and in            470 ps           ``clk``    443 ps
``m_est_*`` out and in             423 ps           ``clk``    490 ps
``apb_p*`` in and out              2.5 ns           apb_clk    2.35 ns
``scan_*`` in ``func``, 40%        376 ps, 2 ns     both       537 ps, 2.85 ns
All ports in ``shift``, 40%        4 ns             both       5.85 ns or more
=================================  ===============  =========  ===============

In ``func`` the scan ports of the compute chains and ``scan_en`` count against
``clk`` and those of the APB chain against ``apb_clk``. The paths from
``scan_en`` to the APB domain are bounded at 2 ns instead, because the two
clocks have no common edge. Inputs are driven by ``BUFx4_ASAP7_75t_L``.
Outputs load 10 fF, except the ``s_axis_*`` ports at 4 fF. The TREADY budgets
equal the data budgets of their streams. To fit these shares, outputs come
straight from flops, inputs pass through shallow logic into flops, and
``s_axis_tready`` is computed one cycle ahead. Ingest sits at the west pins and
the output unit at the east pins.

7.5 Clock-domain crossings
--------------------------

The crossings are listed below. Each path between the domains is bounded by
``set_max_delay -ignore_clock_latency`` to one ``clk`` period with its hold
check removed.

======================================  ============================  ======================================
Crossing                                Scheme                        Note
======================================  ============================  ======================================
Apply request and acknowledge           two-flop synchronisers        four-phase handshake
Shadow to staging copy (87 bits)        qualified by the request      shadow held while PENDING, bound below
                                                                      one ``clk`` period
Events (done, framing, symbol error)    two-flop synchronisers        one four-phase handshake a class
BUSY, CORE_RESET                        two-flop synchronisers        levels
``rst_n``, ``apb_rst_n``                reset synchronisers           assertion and release synchronised
======================================  ============================  ======================================

The shadow and the apply request change at the same ``apb_clk`` edge. The
staging copy is taken at the ``clk`` edge after the synchronised request is
seen, which is at least two ``clk`` periods after the request was first
sampled. A bound of one ``clk`` period on the shadow's paths therefore
guarantees that a settled shadow is copied.

The bounds that the CRSIC Interface gives for these crossings (the staging
copy at the third or fourth ``clk`` edge after the APPLY write, STATUS within
six ``apb_clk`` cycles of an event, BUSY within two ``clk`` and three
``apb_clk`` cycles, PENDING within seven ``apb_clk`` cycles) allow one extra
cycle in each synchroniser, in which a metastable first flop resolves. A bit cannot be
held longer, because its input has settled by the next edge. The testbench
checks the bounds with a model of ``crsic_sync`` in which a changing bit is
taken one cycle late at random, never twice in a row (run record
*Verification runs outside sign-off*, section 1).


8 Resets
========

Each domain has an active-low reset input (``rst_n``, ``apb_rst_n``).
``crsic_reset_sync`` passes both the assertion and the release through three
flops of the domain's clock, and the third gives the internal reset, a
registered active-high signal. The flops that let a port accept a transfer
(``s_axis_tready``, and ``apb_pready`` with PSLVERR and the decoded write
select) take their reset from the second flop, one edge ahead of the logic
behind them. A port is therefore 0 at every edge where that logic takes its
reset, and a transfer that completes at the edge before is taken by running
logic. No flop has an asynchronous reset, because ASAP7's scan flops have
none.

Only control state is reset (valids, state machines, counters, flags, pointers
and port outputs that must be low). Datapath registers have no reset and hold
with a plain enable, so synthesis can gate them. A synchronous reset needs
clock edges, so every clock gate in front of a flop with a reset, architectural
or inserted by synthesis, is open while its domain's reset is asserted. The
sequencer's gate-enable flops are set by the compute reset and stay set for 32
cycles after it ends, so the valid pipelines inside the gated units empty
before the gates first close. No symbol starts in that time. The macro
gates follow the chip enables, which are held low in reset. The ports that
offer or accept a transfer (``s_axis_tready``, both TVALIDs, ``apb_pready``)
are flops that reset to 0. The reset timing at the ports, the minimum pulse
and the effect of each reset on the other domain, on packets, applies and
events are specified in the CRSIC Interface, section 8.


9 Clock gating
==============

The engine's datapath units are behind unit clock gates that close at idle.
The gated units are the seeds, the pilot generators, the network, the lanes,
the output buffers' data and the SRAM edge registers. Each gate's enable comes
from a dedicated flop in the sequencer. Synthesis adds gates on register
enables so that at least 90% of the flops are gated. In the placement run
9,297 of the 9,420 flops (98.7%) are behind a clock gate (run record
*Placement runs of the crsic block*, section 1). Each macro sits behind a gate
enabled by its chip enable, because the macro model charges energy on each
clock edge.

The clock pin is at mid-south, and a trunk runs to the centre, where the unit
gates stand beside the sequencer flops that enable them. Those flops are
clocked from the same tree node as the gates, because a gate near the root
gets its enable with little of the insertion delay to spare.

The ingest port stage (handshake, beat counter, TUSER and data capture) stays
on the free clock, because a beat can arrive in the first cycle of a symbol,
before any gate could open. The APB domain runs on ``apb_clk``. The test
enable of all gates is ``scan_en``.


10 Scan
=======

Scan uses ``SDFHx*`` flops, swapped in by script after the floorplan. Their QN
output inverts the data at each stage. ICGs open when ``scan_en`` is 1. The
compute domain has ceil(flops / 800) balanced chains, and the APB domain one
separate chain. The placement run holds 9,267 flops on ``clk`` and 153 on
``apb_clk`` (run record *Placement runs of the crsic block*, section 1). This
gives ceil(9,267 / 800) = 12 compute chains of 772 or 773 flops, and with the
APB chain of 153 flops 13 chains. The top's ``SCAN_CHAINS`` parameter is
therefore 13. The later synthesis with the five-stage network has 9,622 flops
in all (same record, section 8). The APB domain's RTL has not changed, so about
9,469 of them are on ``clk``, which still fits 12 compute chains.

The chains are stitched after placement and start and end near the south scan
pins. No chain ends on a synchroniser's first stage.


11 Power
========

11.1 Grid
---------

The grid uses M1 and M2 rails, straps on M5 to M7, and the block's supply pins
``VDD`` and ``VSS`` as straps on M8 and M9. Signals stay on M2 to M7. The
macros' M4 rails are joined by M5 straps over each macro.

11.2 Macro power and straps
---------------------------

Each SRAM is counted at 2.0 mW for IR drop. Sign-off adds this to the macro
model's Liberty power, which charges 1.345 pJ on each clock edge and
0.13 mW of leakage. Clocked in each cycle, that is
2 x 1.345 pJ x 1.0625 GHz + 0.13 mW = 2.99 mW, so each macro is budgeted at
5 mW. At the lowest supply (0.63 V) this is 7.9 mA a rail and macro, and
63 mA for all eight.

The limit of 2% per rail is 12.6 mV at 0.63 V. The macros' share is kept
small, as the following sizing shows. Each macro has 110 VDD and 111 VSS rails
on M4 across its width. M5 straps 0.12 um wide at a 2.16 um pitch a net give
seven straps a net over the macro, with 770 V4 cuts where they cross the VDD
rails. At 11.8 ohm a cut the vias drop 7.9 mA x 11.8 / 770 = 0.12 mV. Each
strap carries 1.1 mA spread over 84 um. It is fed by M6 straps at a 5.4 um
pitch, so at the platform's 3.9 ohm/um for a 0.12 um M5 strap its largest drop
is 0.013 mA/um x 3.9 ohm/um x 5.4² um² / 8 = 0.19 mV. The straps over a macro
thus take about 0.05% of the supply. The rest of the limit is left to the M6
to M9 mesh and the standard-cell rails, and the measured drop comes from the
sign-off ``ir`` check.

11.3 Idle power and Vt
----------------------

Idle standard-cell power, with the clock running and no symbol, must be at
most 12% of full load (back-to-back symbols at four passes) at SS, TT and FF.
The requirements give the limit without a corner, and the hand-off gives
every figure per corner, so the limit holds at each of them. SS binds,
because the kit's SS libraries are characterised at 100 C, where a cell
leaks about ten times as much as at TT, while the activity and so the
dynamic power of both windows are the same at every corner. At idle only
the clock trunk, the unit gates and their enable flops, the ingest port
stage, the APB domain and leakage draw power. The design review estimated
idle power at about 6% of full load at TT.

LVT is the first flavour and serves the flops and clock buffers. SLVT is used
on critical paths, up to 35% of cells. RVT serves leakage recovery. Once the
block is routed, a recovery step swaps data cells and registers to the next
slower flavour (SLVT to LVT, LVT to RVT) wherever setup at SS keeps 5 ps and
hold at FF keeps 6 ps, in the order of leakage saved per picosecond of delay
added. Every flavour has the same footprint and pins, so no wire moves. The
clock tree's buffers and gates keep their flavour, so the clock arrivals stay
as the tree and the ECO left them.


12 Floorplan
============

12.1 Area and outline
---------------------

The outline was fixed at RTL freeze from the routed area of the frozen RTL
(sign-off run 3): 9,264.7 um² of standard cells and 11,235.8 um² of macros.
At 54% utilisation the core needs 20,500.5 / 0.54 = 37,963.9 um². A height to
width of 3:2 gives a width of sqrt(37,963.9 / 1.5) = 159.088 um, rounded up
to the 0.054 um site (2,947 sites, 159.138 um), and a height of
1.5 x 159.138 = 238.707 um, rounded up to the 0.27 um row (885 rows,
238.950 um). The die adds 1.08 um on each side. The outline is held as fixed
numbers in the flow settings and no longer computed from the netlist.

==========  ====================  =====================  ==========
Item        Width x height (um)   Origin (um)            Area (um²)
==========  ====================  =====================  ==========
Core        159.138 x 238.950     (1.08, 1.08)           38,026.0
Die         161.298 x 241.110     (0, 0)                 38,890.6
==========  ====================  =====================  ==========

The frozen area fills 20,500.5 / 38,026.0 = 53.9% of the core. The run-3
layout had a core of 155.25 x 233.01 um at 57.1%, computed from a smaller
synthesised area, so the fixed core is 3.89 um wider and 5.94 um taller.

The specification's size of about 50,000 placed cells is an estimate. With
``NUM_CELLS`` at 3, its lowest value, the frozen RTL synthesises to 53,879
cells and places to 63,276 with the tree and hold buffers (sign-off run 3).
These counts are the corrected planned size. The design is neither padded
nor cut to meet the estimate.

12.2 Macros
-----------

The macros (16.72 um wide, 84 um high, pins on one long edge on M4, M1 to M4
blocked) stand in two rows of four, flush with the north and south core edges,
in facing pairs around 25 um channels. One pair is 2 x 16.72 + 25 = 58.44 um
wide, so two pairs leave a gap of 159.138 - 2 x 58.44 = 42.258 um between them
(38.37 um in run 3). The north row is listed below from the west, in core
coordinates. The south row mirrors it with G0, EA1, EB1 and FS1 in the same
places.

=========  ====================  ===========  ============================
Macro      x (um)                Pins face    Neighbour across the channel
=========  ====================  ===========  ============================
G1         0 to 16.72            east         EA0
EA0        41.72 to 58.44        west         G1
EB0        100.698 to 117.418    east         FS0
FS0        142.418 to 159.138    west         EB0
=========  ====================  ===========  ============================

The rows occupy y = 154.95 to 238.95 um (north) and 0 to 84 um (south), which
leaves a middle band of 238.95 - 2 x 84 = 70.95 um (65.01 um in run 3). Where
rounding the origin to the pin tracks would push a north macro past the core
edge, the macro script steps it down a row at a time. The middle band carries
the data flow from west to east, from ingest at the west pins through the
network at the centre to the output unit at the east pins. The placer is
given no regions, so the plan's arrangement of the lanes of cells 0 and 1
towards the north row and the other lanes towards the south row is left to
it. The 42.3 um gaps let the clock trunk enter from mid-south and hold the APB
logic under its north pins. Soft blockages keep the placer out of the channel
mouths except for the macro-side registers.

The free area is 38,026.0 - 11,235.8 = 26,790.2 um², of which the middle band
holds 11,290.8 um², the four channels 8,400 um² and the two gaps 7,099.3 um².
The routed standard cells of run 3 fill 34.6% of it.

The grid's pitches do not depend on the outline, so the wider core only adds
straps: M5 and M6 every 5.4 um, M7 every 10.8 um, and the M8 and M9 supply
straps every 21.6 um.

12.3 Pins
---------

The west and east pins are placed on M4 and M6 along the middle band, from
1 um above the south row to 1 um below the north row, which is 68.95 um. The
north pins are placed on M5 and M7 within the 42.258 um gap. M4 alone offers
1,436 tracks along the band, and M5 alone 880 tracks across the gap (48 nm
pitch). The south pins are placed on M5 and M7 over the whole core width,
where M5 offers 3,315 tracks. ``clk`` and ``rst_n`` sit at mid-south with
``scan_en`` and the APB chain's pins beside them, and the two pins of each
compute chain lie under that chain's twelfth of the width. The pin counts per
edge and the tracks per pin are given below.

=======  ================================================  ======  ==============
Edge     Ports                                             Pins    Tracks per pin
=======  ================================================  ======  ==============
West     ``s_axis_*`` (120 + 8 + 3)                        131     11.0
East     ``m_grid_*`` (120 + 8 + 3),                       206     7.0
         ``m_est_*`` (64 + 8 + 3)
North    ``apb_p*`` (12 + 3 + 32 + 32 + 2),                83      10.6
         ``apb_clk``, ``apb_rst_n``
South    ``clk``, ``rst_n``, ``scan_en``,                  29      114
         ``scan_in``, ``scan_out`` (13 chains)
=======  ================================================  ======  ==============

Each scan pin has a buffer of its own (``scan_in_buffer_N``,
``scan_out_buffer_N``), which the stitching script places at the pin after
it has connected the chain.

12.4 Spare gates
----------------

Spare gates for metal-only ECOs are spread over the core in groups. A group
holds one each of ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``
and ``OAI22x1`` (RVT) and a ``TIELOx1`` that holds all their inputs low. The
groups stand at the centres of an 8 x 11 grid over the core, 19.9 um apart in
x and 21.7 um in y, and a centre within 3 um of a macro is left out. This
gives 56 groups, 336 gates and 56 tie cells, 0.53% of the routed cell count.
They are placed after global placement, are marked dont_touch so that repair
keeps them, and contain no flop, so scan and clock gating are unchanged. An
ECO finds them by name: ``spare_C_R_KIND``, with the grid column C, the row R
and the kind (``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi22``, ``oai22``), and
the group's tie cell ``spare_C_R_tie``.


13 Sign-off names
=================

The names that sign-off and the flow use are listed below.

=========================  ==========================================================
Item                       Name
=========================  ==========================================================
Level and top module       ``crsic``, configured in ``signoff/crsic.toml``, which
                           includes ``signoff/crsic.limits.toml``
Modes                      ``func``, ``shift``
Clocks                     ``clk``, ``apb_clk``
Port prefixes              ``s_axis_``, ``m_grid_``, ``m_est_``, ``apb_p``, ``scan_``
Resets                     ``rst_n``, ``apb_rst_n``, active low
Bench figure               ``FIGURE latency_cycles N``
Latency limit              ``bench_max_latency_cycles``, at most 2,100
=========================  ==========================================================
