Reset repair of the crsic block
===============================

1. Transfers at the reset edge
------------------------------

In release 1.2, ``crsic_reset_sync`` gave one registered reset, from its
second stage, to the port flops and to the logic behind them. A port flop
with a synchronous reset falls only at the edge after the reset is asserted,
which is the edge at which its logic takes the reset. So ``s_axis_tready``
and PREADY could still complete a transfer at the third edge after their
reset input fell. An ``s_axis`` beat taken there was never stored, and an
APB access completing there never acted.

The repair gives the synchroniser a third stage. The port flops
(``s_axis_tready``, PREADY, PSLVERR and the decoded write select) reset from
the second stage and the logic from the third, so the logic takes its reset
at edges 4 to r3 and the ports are 0 at exactly those edges. A transfer at
edge 3 meets running logic. The release edges of the ports are unchanged,
and the logic leaves reset one edge later, before the first transfer can
complete.

The bench run reset_edge offers ``s_axis`` beats in every cycle through the
fall of ``rst_n`` and sweeps an APB access phase over ``apb_clk`` edges 2 to
5 after the fall of ``apb_rst_n``, with APPLY writes and with reads. Two
monitors, active in every run, fail a transfer at edges 4 to r3, and the test
checks that each APPLY that completes without PSLVERR is used by the next
symbol. Sign-off's bench may not reach inside the design, so the monitors
count edges at the ports and take the logic's reset edges from the CRSIC
Interface, section 8.

On the RTL of release 1.2 the run fails on the APPLY that completes at
``apb_clk`` edge 3 and is then lost:

.. code-block:: none

   BENCH FAIL at 7447.545 ns: reset edge: APPLY completed without PSLVERR at apb_clk edge 3
     (while apb_rst_n was low), but the next packet was discarded under the old configuration

On the repaired RTL it passes, with the APPLY at edges 2 and 3 completing
there and used, and at edges 4 and 5 waiting until edge 12 (``apb_rst_n``
low for eight cycles). The ``s_axis`` beat lost at edge 3 in release 1.2
belongs to a packet that the reset drops in any case, so no port shows it,
and the run passes that part on both RTLs. tests/cases/reset_ports_with_logic.patch
puts the port reset back on the third stage, and the run then fails at
``clk`` edge 4 (run record *Verification runs outside sign-off*, section 6).


2. Derate of the SRAM's checks
------------------------------

Both mode files derated the macro with ``-cell_delay`` only, which OpenSTA
applies to its clock-to-output arc and not to its setup and hold checks. A
two-cell case (a ``DFFHQNx1_ASAP7_75t_L`` driving ``we_in`` at FF, 8 ps of
hold uncertainty) read as follows in sta.

=====================  ==============  ==============
Item                   -cell_delay     with -cell_check
=====================  ==============  ==============
Library hold time      50.00 ps        55.00 ps
Hold required time     58.00 ps        63.00 ps
Library setup time     50.00 ps        55.00 ps
=====================  ==============  ==============

Both mode files now add ``set_timing_derate -early 1.10 -cell_check`` and
``-late 1.10 -cell_check`` on ``fakeram_256x128``. The ECO and the leakage
stage read the same files, so their hold repair sees the macro's 55 ps.


3. A stray clock leaf
---------------------

The first run of the new RTL (commit 7858733, on the main build) stopped at
the clock stage:

.. code-block:: none

   clock_balance: 36 leaf buffers moved to their sinks and 15 split, farthest sink 131.0 um before, 100.8 um after
   worst register clock pin slew: 69.3 ps at u_ingest.active_cfg[0]$_SDFF_PP0_/CLK (limit 50.0 ps at TT, 1 over)
   farthest leaf buffer: clkbuf_3_7_0__47399_, 92.4 um to its farthest sink (1073 leaf buffers)

The leaf drives six configuration flops behind one clock gate. Five stand
together at about (80, 225) um, and ``active_cfg[0]`` (ENABLE) was placed
at (45, 149) um. Why the placement moved it there was not traced. The split of a
spread leaf halved its sinks by count, so the stray flop stayed with half of
the cluster. The split now cuts where the farther group's worst sink lies
nearest its centroid (commit 3bec47d). On the same placement:

.. code-block:: none

   clock_balance: 36 leaf buffers moved to their sinks and 15 split, farthest sink 131.0 um before, 29.9 um after
   worst register clock pin slew: 41.9 ps at u_sram_g0.u_macro/clk (limit 50.0 ps at TT, 0 over)


4. Release run of commit f6aa0ba
--------------------------------

Commit f6aa0ba, with the repair, the derate, the split and the documents,
was built from a clean checkout with an empty build folder by `make signoff
THREADS=12 SIGNOFF_FLAGS=--record` (from 17:04 UTC on 2026-12-24). The
flow's stages read as below at SS in ``func``.

.. code-block:: none

   eco routed   setup -6.4 ps  hold -22.0 ps  clock slew 45.3 ps (0 pins over 60)
   eco edited   setup +5.2 ps  hold +5.0 ps  clock slew 45.2 ps (0 pins over 60)
   leakage written  SS setup +5.0 ps, hold +17.3 ps
   leakage written  FF setup +179.2 ps, hold +5.6 ps

Sign-off failed on setup at SS alone:

.. code-block:: none

   fail setup/func/SS: -0.006681 ns (at least 0), m_grid_tready to output_credit$_SDFF_PP1_/D;
        518 of 29946 endpoints miss, by 1.278 ns in all
   SIGNOFF FAIL crsic (not signed off): 27 passed; failed: slack

Every failing endpoint is an input-port path: 515 from ``scan_en`` to scan
enable pins, two from ``m_grid_tready`` and one from ``s_axis_tvalid``. The
port budgets count from the register nearest the mean clock arrival, which
the SDC chooses when it is read. The leakage stage read its SDC before the
SPEF, so it chose on timing without wires. The same databases were read
again by sta at SS in both orders, with the leakage stage's SPEF.

==================  ===================  ================  ===============================
Database            Order                Worst setup, SS   Reference register (clk)
==================  ===================  ================  ===============================
ECO (5_4_eco2)      SDC, then SPEF       +5.2 ps           ``port_reset``
ECO (5_4_eco2)      SPEF, then SDC       +5.2 ps           ``g_lane[3].u_lane.damp_carry``
Leakage (5_4_eco3)  SDC, then SPEF       +5.0 ps           ``port_reset``
Leakage (5_4_eco3)  SPEF, then SDC       -6.7 ps           ``u_output.g_stream[1].store``
==================  ===================  ================  ===============================

Read in sign-off's order, the timer chooses sign-off's register and gives
sign-off's -6.7 ps. The new reset stage ``port_reset`` sits beside the
reset port, far from the register tree's mean once wired, so the stage
judged every port path against a reference that sign-off never uses and
swapped cells of the ``scan_en`` tree to RVT. Commit d2a296e reads the
parasitics first. The ECO stage reads them in the same late order, but its
block reads +5.2 ps either way, so it was left as it is.


5. Sign-off run of commit d2a296e
---------------------------------

A clean clone of commit d2a296e was given a copy of the build folder of
section 4, whose stages up to the ECO have the same inputs, and `make
signoff THREADS=12 SIGNOFF_FLAGS=--record` redid the leakage stage and
everything after it (from 20:29 UTC). The stage now chose sign-off's
reference register and wrote the block below.

.. code-block:: none

   leakage: 15683 swaps save 0.3508 mW at SS, 0.0540 mW at TT, 0.0336 mW at FF by the kit's tables
   leakage written  SS setup +5.1 ps, hold +11.9 ps
   leakage written  TT setup +112.5 ps, hold +10.2 ps
   leakage written  FF setup +167.6 ps, hold +5.6 ps

Sign-off read the same slacks: setup +5.1 / +112.5 / +167.6 ps and hold
+11.9 / +10.2 / +5.6 ps at SS, TT and FF. The worst setup path at SS is now
inside the cancellation network (``u_cancel.lane_at[3][2]`` to
``u_cancel.difference_re[3][19]``), and ``scan_en`` paths keep at least
+5.1 ps. The worst paths of each mode, corner and clock are in
runs/signoff_paths.txt. Against the release 1.2 block:

==============================  ====================  ====================
Figure                          Release 1.2           d2a296e
==============================  ====================  ====================
Setup WNS, SS / TT / FF         +5.9 / +104.3 /       +5.1 / +112.5 /
                                +155.5 ps             +167.6 ps
Hold WNS, SS / TT / FF          +13.2 / +12.8 /       +11.9 / +10.2 /
                                +6.2 ps               +5.6 ps
Hold at the macro inputs        +16.6 / +12.8 /       +50.7 / +25.9 /
                                +10.8 ps              +10.0 ps
Port-register skew              42.0 / 29.4 / 29.0    31.4 / 23.6 / 19.1
Cells after synthesis, placed   53,879, 64,212        53,016, 64,117
Standard-cell area              9,363.9 um2           9,307.5 um2
Power at TT                     47.09 mW              46.70 mW
DRC, LVS                        0, 7 of 7             0, 7 of 7
Mutants, all and control        26 of 30, 19 of 20    27 of 30, 19 of 20
==============================  ====================  ====================

The hold figures at the macro inputs of d2a296e include the 10% derate of
the macro's checks, which release 1.2's did not. The split of section 3
also brought the SRAM clock pins further ahead of the register mean: 38.9
to 61.7 ps at SS and 34.4 to 50.5 ps at FF on the f6aa0ba block, whose
clock network the leakage stage does not touch. ``signoff run --release``
was started on the same checkout and build after the make's sign-off
command. The make's project checks and the release run had not ended when
this record was written.


6. Not checked
--------------

The block of d2a296e was not built from an empty build folder, so it is no
release. Sign-off's SS and FF power and IR runs are quoted from the f6aa0ba
block. Its project checks passed, the idle share 10.11 / 7.01 / 6.94% at
SS, TT and FF. Its lock check was not applicable, because
the checkout did not stand beside the locked files; the release run of
f6aa0ba compared them (3 of 3). Hold at FF is 5.6 ps, under the 6 ps
floor for flat timing at a top. The ECO stage still reads its SDC before
the parasitics.


7. Release 1.3
--------------

Commit ff4a10e, which has the flow of commit d2a296e, was built from a
clean clone beside the locked limits with an empty build folder by `make
signoff THREADS=12 SIGNOFF_FLAGS=--record` and judged again by `signoff run
--release`. Both gave SIGNOFF PASS (28 and 29 checks passed, lock among
them), with the timing, size and power figures of section 5, and sign-off's
power and ir checks at SS and FF passed (43.44 and 52.71 mW; VDD 0.82 and
0.86%, VSS 0.53 and 0.55%). That is release 1.3 (run record *Releases of the
crsic block*, section 1), and it closes the open items of section 6 but the
hold margin at FF and the ECO stage's read order.
