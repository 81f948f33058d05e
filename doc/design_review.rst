===================
CRSIC Design Review
===================

Findings against the plan and the tests that cover them.


1 Scope
=======

The plan was reviewed before any design work, with only the requirements and
the plan as input. Concrete cases were worked through it step by step:
ordinary operation, limits, errors and mode changes, and the area, pin,
timing, clock, power and test budgets. Only faults that could be shown with a
failing case were reported. The plan was corrected for each finding R1 to R11.
Cases A to C come from a second reading of the plan, in which nothing was run,
and the plan was corrected for them as well.

Bench runs are named by their ``+test`` argument. ``make check-xcheck`` runs
the four-state power-up simulation in Icarus (``checks/xcheck/run.sh``).
Sign-off checks are named as the ``signoff`` command names them.


2 Findings
==========

The findings, their fixes and the tests that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - At power-up the sequencer resets to idle and closes all unit gates.
       The flops behind the gates (skid-buffer valids, bank and lane flags)
       see no edge during the synchronous reset, so ``m_grid_tvalid`` is
       random or X after release. A compute reset with both banks full
       leaves ``s_axis_tready`` low for good.
     - All clock gates in front of flops with a reset, architectural or
       inserted by synthesis, are open while their domain's reset is
       asserted, and the unit gates stay open for a flush after a compute
       reset (CRSIC Specification, section 8). Each reset lasts at least four
       cycles of its clock.
     - ``make check-xcheck``, sign-off ``gatesim`` from random starts and
       all ones, ``core_reset``
   * - R2
     - high
     - With ingest behind the idle gate, beat 0 of each symbol that starts
       from idle is lost. TLAST then arrives at count 199 and the symbol is
       dropped. In the handset this is the normal case.
     - The ingest port stage (handshake, beat counter, TUSER and data
       capture) runs on the free clock.
     - ``framing`` (one symbol from idle, checked beat by beat, FRAME_ERR
       clear)
   * - R3
     - high
     - A compute reset of a few ns falls between two APB samples. STATUS
       does not show it, while ENABLE is back to 0 and the block stops without
       a sign.
     - STATUS.CORE_RESET is a sticky compute-domain flag, set by each
       compute reset and cleared by the next staging copy.
     - ``core_reset`` (minimum and long pulse, STATUS read until APPLY)
   * - R4
     - medium
     - With symbols A and B back to back, B's TUSER and seeds replace A's
       while A is still in F2. A's later sweeps use B's positions and
       pilots, and ``m_grid_tuser`` carries B's slot.
     - TUSER and the bound configuration are kept per grid bank. Positions
       and seeds are computed when the sequencer starts a symbol and held
       until its output sweep ends.
     - ``workload`` (back to back, TUSER compared), ``passes``, ``cells``
   * - R5
     - medium
     - Loading x1 with 1, 0, ..., 0 at each rewind gives +1+j for group 0
       at N_ID 0, ns 0, l 0, where the sequence gives -1+j. 196 of 400 bits
       are wrong.
     - Each rewind loads x1 with its constant state at n = 1,620 and x2
       with the jumped seed.
     - ``python3 model/test_model.py`` (all 200 groups against c(n) from its
       definition), all bench runs through the model's vectors
   * - R6
     - medium
     - An APB reset while APPLY is pending changes the shadow while the
       compute domain may still copy it. The result is the defaults
       (ENABLE 0) or a mix such as PASSES 0 or 5 and SHIFT 6.
     - The compute domain copies the shadow into a staging register within
       four ``clk`` cycles of the APPLY write, before the next ``apb_clk``
       edge, and then acknowledges. The active configuration is loaded from
       the staging copy between symbols.
     - ``apb_reset`` (reset at several offsets around a pending apply)
   * - R7
     - medium
     - Events crossed as toggles count a phantom symbol or framing error
       after either reset alone. Two framing errors one cycle apart cancel
       out about four times in five.
     - Each event class crosses by a separate four-phase handshake and merges
       events while a request is open. The APB side counts a request only
       after it has seen it low since the APB reset.
     - ``core_reset``, ``apb_reset`` (SYMBOLS and STATUS after an odd
       number of symbols), ``framing`` (two one-beat symbols)
   * - R8
     - medium
     - P = -32768(1+j) with s = -1+j gives Re R = 65,536, which wraps in a
       17-bit R, so the pilot is added instead of removed.
     - R has 18 bits and the position sums 21 bits. With three cells at most
       three lanes share a position, and no vector saturates both parts of
       an estimate, so the RTL is not tested at R = 65,536. The 18-bit R is
       kept as specified.
     - ``cells`` (one part of an estimate saturated, R beyond 16 bits up to
       40,848 but not 65,536), ``python3 model/test_model.py`` (R = 65,536
       in the model's rule only)
   * - R9
     - low
     - Three rules had two readings: the rounding of the cleaned grid when S
       is 8 mod 16, damping with B = 256 read as signed or b already
       divided by 256, and damping fields numbered from pass 0.
     - The cleaned grid is sat10((16Y - S + 8) >>> 4). Damping uses an
       unsigned B with a signed product. The fields are B1 to B4.
     - ``cells`` (S = 8 mod 16, B = 256 with H - P negative), ``passes``
       (a different B in each of four passes)
   * - R10
     - low
     - A compute reset while ``m_grid_tready`` is low at beat 57 withdraws
       TVALID. A consumer that is not reset sees one packet of 256 beats.
     - The interface states that a compute reset alone cuts an open output
       packet without TLAST. The integration notes require the consumers to
       share ``rst_n``.
     - ``core_reset`` (stream monitor that expects the cut)
   * - R11
     - low
     - The SRAM model charges 1.345 pJ on each clock edge whatever
       ``ce_in`` is, and sign-off adds the specified 2.0 mW. An ungated
       macro then counts about 5 mW, and idle macros keep drawing power.
     - Each macro's clock has a separate gate on its chip enable inside
       ``crsic_sram``. The straps over each macro are sized for 5 mW.
     - Sign-off ``power`` and ``ir``, each macro's power read from the
       per-instance report
   * - A
     - medium
     - An asynchronous reset assertion drives synchronous-reset flops, clock
       gates and port outputs untimed. An APB reset just before the edge
       that completes an APPLY write can leave some shadow fields reset and
       others new while the compute domain copies the mix. Port outputs such
       as ``s_axis_tready`` can fall in mid-cycle.
     - ``crsic_reset_sync`` samples assertion and release alike through two
       flops of the domain's clock, so every flop sees a registered reset,
       and the ports are driven from flops. The minimum pulse stays four
       cycles of the domain's clock, because the synchroniser only delays the
       internal reset, which lasts as long as the pulse within a cycle.
     - ``apb_reset`` (reset around a pending apply), ``core_reset``
       (four-cycle pulse, beat offered at the release), ``make
       check-xcheck``, sign-off ``crossings`` and ``slack``
   * - B
     - high
     - The two output streams are fed by one sweep. A consumer that holds
       ``m_grid_tready`` low until it has seen ``m_est_tlast`` hangs the
       block.
     - Each stream has its own buffer of 11 beats, and a group is issued
       only while both buffers have room. The interface states the largest
       lead, K = 11 beats, and that neither TREADY may wait for progress on
       the other stream beyond it. The integration notes state this as a
       condition of use on the equalizer.
     - ``grid_stall``, ``est_stall`` (the free stream delivers exactly 11
       beats)
   * - C
     - medium
     - ENABLE = 0 was undefined for ingest and for stored symbols.
     - ``crsic_ingest`` binds each packet to the active configuration at its
       first beat. Packets bound to ENABLE = 0 are accepted and discarded
       without an event, stored symbols finish with the configuration they
       were bound to, and storing resumes at a packet boundary.
     - ``framing`` (a packet at ENABLE = 0), ``core_reset`` (packet
       discarded after the reset), ``apply_race`` (binding at the first
       beat)
   * - V1
     - low
     - A simulation-only delay branch in ``crsic_sync`` that decided again at
       every edge held a bit late for any number of cycles, where a
       metastable first flop resolves within one. 4 of 48 delayed runs then
       failed bounds of the interface, and its ``$urandom_range`` failed the
       sign-off design check.
     - The delay model is a testbench file that replaces ``crsic_sync`` in
       the delayed runs and holds a changing bit at most one cycle. The RTL
       file is that of the freeze.
     - ``make bench-jitter``, sign-off ``design``
   * - V2
     - low
     - Bit 13 of ``apb_prdata`` stuck at 0 (sign-off mutant 29) passes every
       sign-off run, because none counts 8,192 symbols.
     - The run ``symbols_wrap`` counts 65,540 symbol errors and compares
       SYMBOLS at 261 points, across 8,192 and the wrap at 65,536.
     - ``make bench-symbols``, ``make bench-symbols-bad`` (mutant caught at
       8,192)
   * - V3
     - low
     - The guard on the lanes' backward flag in ``crsic_sequencer`` can be
       removed without any run failing.
     - None in the RTL. The guard acts only while the lanes' last two stages
       are empty (CRSIC Specification, section 6), and a monitor checks this
       in every run.
     - ``make bench-guard``, ``make bench-guard-bad``


Every bench run named in the table passed in sign-off run 10 (bench, 15 of
15 items, with gatesim, crossings and mutants passing), and ``make
check-xcheck`` passed on the same block. The runs outside CI (``make
bench-long``: ``bench-jitter``, ``bench-symbols``, ``bench-guard`` and their
bad companions) were last run as recorded in run record *Verification runs
outside sign-off*, and not again on the ECO's block, since the RTL is the same.


3 Checked without a fault
=========================

The following parts of the plan were recomputed or worked through and found
sound: the smoother rewrite (equal for SHIFT 1 to 4), the exact halving in the
despread, the pilot positions, m' = g + 10 and c_init below 2^31, the memory
roles over one to four passes, the latency sum of 1,901 cycles, the area and
outline (150 by 225 um), the pin counts per edge, the smoother loop at about
720 ps of 941, the SRAM read and write paths, the port budgets, the timing of
the gate enables, idle power at about 6% of full load, 90% gating, ten compute
scan chains and one APB chain, and an IR drop near 1% fed from the M9 pins.
These figures are estimates of the plan. Section 4 gives those that later
changes replaced.


4 Changes after the review
==========================

The design has changed in the ways listed below since the review.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Basis
     - Effect
   * - ``NUM_CELLS`` is 3 (six lanes). CELL3 is unmapped, and the
       configuration word keeps four slots.
     - Trial synthesis, 65,028 cells with four tracked cells and 53,312 with
       three (run record *Trial synthesis and the number of tracked cells*)
     - R = 65,536 is no longer reached (R8).
   * - The network has five stages, and each output stream buffer 11 beats.
     - The network is pipelined for the clock. Eleven beats cover the credit
       loop of 4 + 5 + 1 + 1 cycles at one beat a cycle.
     - A latency of 1,898 cycles by the RTL's stages, also measured in the
       bench run ``+test=workload``, replaces 1,901. K = 11.
   * - ``SCAN_CHAINS`` is 13.
     - 9,267 ``clk`` flops and 153 ``apb_clk`` flops (run record *Placement
       runs of the crsic block*, section 1)
     - 12 compute chains and one APB chain replace ten and one.
   * - Core of 159.138 by 238.950 um, fixed at RTL freeze.
     - Routed area of the frozen RTL at 54% and 3:2 (CRSIC Specification,
       section 12.1)
     - Replaces the outline of 150 by 225 um and the placement run's
       154.656 by 232.200 um.
   * - The SRAMs are clocked by a branch of their own from the trunk,
       placed by script beside each macro's clock pin.
     - Closure run, tree stage (run record *Closure run of the crsic block
       on the fixed outline*, section 3)
     - Each SRAM is clocked 44.9 to 55.0 ps ahead of the register mean at
       SS on placement parasitics, as the SRAM read and write paths assume.
   * - The last violations are fixed by an ECO of two rounds on the routed
       block: Vt swaps on the clock branches of late registers and of the
       worst setup paths' launches, hold buffers with every wire redrawn
       inside the kept global routes, then Vt swaps alone on the block's
       own extraction.
     - Sign-off runs 6 to 8 (run record *Sign-off runs of the crsic block*,
       sections 6 to 8, and the closure record, section 10)
     - Moving registers between clock nets and sizing cells up changed
       wires that the ECO's timer could not see, and both were dropped.
   * - The ECO's second round also swaps the registers and cells of hold
       paths under 8 ps at FF to a slower Vt flavour, where setup allows.
     - A top that times a block flat reads hold inside it 4 to 6 ps worse
       than the block alone (`signoff help closing`), and the block had
       0.7 ps at FF (closure record, section 11).
     - Hold at FF rose from +0.7 to +6.9 ps by 70 swaps of registers to
       RVT, with setup unchanged (sign-off run 10). Two scan hops stay under
       8 ps, since their launching registers' scan enable is on the worst
       setup path.

No review of these changes is recorded.
