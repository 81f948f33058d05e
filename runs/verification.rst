Verification runs outside sign-off
==================================

These runs check what the sign-off bench leaves out: the crossings with a
synchroniser that resolves late, the SYMBOLS counter across its wrap, and the
sequencer's backward guard. Sections 1 to 5 use the RTL frozen at commit
f9702b0, and section 6 repeats every run on the RTL of the reset repair
(commit 7858733). All use the testbench tb/crsic_tb.sv, built by tb/run_bench.sh with Verilator
5.046 from the files that design.json lists. The script takes the kit's macro
model with plain writes (the kit's file ORs each write into the old word) and
the clock gate model tb/crsic_icg_model.sv. Builds are at -O0 unless stated,
which takes about 40 s, and the runs are single-threaded. A patched run works
on a copy of rtl/ in the build folder.


1. Crossings with synchroniser delay
------------------------------------

A jitter run replaces rtl/crsic_sync.sv with tb/crsic_sync_jitter.sv. In that
model a bit that differs from the first stage at a clock edge keeps its old
value for one more cycle with probability 1/2, and never twice in a row,
because the input has settled by the next edge. tb/crsic_sync_monitor.sv is
bound into every synchroniser and counts each change and each cycle of delay.
The run's seed sets both the bench's generator and Verilator's ($urandom).

The commands were the following.

.. code-block:: none

   tb/run_bench.sh --jitter --seeds "1 2 3 4 5 6 7 8 9 10 11 12" \
     registers core_reset apb_reset apply_race framing workload
   tb/run_bench.sh --jitter --seeds "1 2 3 4" --design
   tb/run_bench.sh --jitter --seeds "13 14 ... 44" registers core_reset apb_reset apply_race

The second command runs the eleven sign-off runs with their own plusargs. For
six of them these runs repeat runs of the first command, and their logs are
identical, so only the other five are counted. The results per test are
listed below.

============  ====  ============  ========  =======  ==============
Test          Runs  Seeds         Passed    Changes  Delayed
============  ====  ============  ========  =======  ==============
registers     44    1 to 44       44        1,672    837
core_reset    44    1 to 44       44        2,816    1,427
apb_reset     44    1 to 44       44        7,162    3,623
apply_race    44    1 to 44       44        11,704   5,875
framing       12    1 to 12       12        2,448    1,269
workload      12    1 to 12       12        720      357
other five    20    1 to 4        20        1,760    899
Total         220                 220       28,282   14,287
============  ====  ============  ========  =======  ==============

No bit was held twice. The delays fall on all five synchronisers: apply
request 3,031, apply acknowledge 3,062, event requests 3,047, event
acknowledges 3,004, CORE_RESET and BUSY 2,143. The delay moves the outcome of
the apply race. Without jitter the run sees 8 symbols take the old
configuration and 4 the new one, and with it 23 of the 44 runs see 8 and 4
and 21 see 9 and 3. A run ends with lines such as these.

.. code-block:: none

   JITTER crsic_tb.dut.u_config_cdc.u_apply_request_sync.u_monitor changes 58 delayed 26 twice 0
   bench: apply_race            seed 13     1.6 s  PASS, jitter 138 of 266 changes delayed, 0 delayed twice
   bench: jitter total 8558 changes delayed one cycle, 0 delayed more than one
   bench: 128 of 128 runs pass, logs in .../tbj_x/jitter

The first model, a branch of rtl/crsic_sync.sv under CRSIC_SYNC_JITTER,
decided again at every edge, so a bit could be held for any number of
cycles. In 48 runs (the six tests, seeds 1 to 8) it gave 6,646 cycles of
delay, 3,374 of them a second or later cycle in a row, and 4 runs failed on
bounds that assume at most one:

- apb_reset, seeds 2 and 5. STATUS read 0x2 (PENDING) four ``apb_clk``
  cycles after the end of a register reset during an apply, where the bench
  expects PENDING clear.
- apply_race, seed 1. SYMBOLS read 29 of 30 twelve ``apb_clk`` cycles after
  the last beat. An extra read in a copy of the bench found 30 fifty cycles
  later, so the count was late, not lost.
- apply_race, seed 8. A packet whose first beat came 6.9 cycles after the
  APPLY write kept the old configuration. The interface makes it active
  within five.

That branch also failed the sign-off design check (``rtl/system_tasks: 1
system tasks outside assertions: rtl/crsic_sync.sv:45 $urandom_range``),
because the check reads the text whatever the defines. The model therefore
moved to the bench, and rtl/crsic_sync.sv is again the file of commit
f9702b0 (section 4).


2. SYMBOLS across its wrap
--------------------------

The run ``+test=symbols_wrap`` sends 65,540 symbols with l = 2 (symbol
errors, the shortest symbols, about 216 cycles each) in batches that end at
every multiple of 256, at 8,191, 8,193, 65,535 and 65,537, and at the last
symbol. After each batch every output beat is compared (grid unchanged,
estimates zero) and SYMBOLS is read and compared, all 32 bits, with the count
modulo 65,536. That is 261 reads. The run ends by checking that FRAME_ERR is clear and SYMBOL_ERR
set. It needs ``+watchdog_us=20000``, since it simulates 13 ms.

.. code-block:: none

   tb/run_bench.sh --optimise --timeout 900 --plusargs "+watchdog_us=20000" symbols_wrap

The build at -O1 took about 6 minutes and the run 45.5 s (34.5 s in a
second run). The log shows the counter at the points below.

.. code-block:: none

   symbols wrap: 8191 symbols sent, SYMBOLS reads 8191 (0x1fff)
   symbols wrap: 8192 symbols sent, SYMBOLS reads 8192 (0x2000)
   symbols wrap: 8193 symbols sent, SYMBOLS reads 8193 (0x2001)
   symbols wrap: 65535 symbols sent, SYMBOLS reads 65535 (0xffff)
   symbols wrap: 65536 symbols sent, SYMBOLS reads 0 (0x0000)
   symbols wrap: 65537 symbols sent, SYMBOLS reads 1 (0x0001)
   symbols wrap: 65540 symbols sent, SYMBOLS reads 4 (0x0004)
   BENCH PASS

Mutant 29 of the sign-off run (``u_apb_regs.apb_prdata[13] stuck at 0``) was
applied to a copy of the RTL by tests/cases/apb_prdata13_stuck.patch, which
masks bit 13 of the registered read data, and run as shown below.

=========================================  =====================================
Runs on the mutant                         Result
=========================================  =====================================
The eleven sign-off runs (``--design``)    11 of 11 pass, the mutant survives
``symbols_wrap`` with ``+symbols=8200``    fails at 8,192 symbols, 63.2 s
=========================================  =====================================

.. code-block:: none

   tb/run_bench.sh --patch tests/cases/apb_prdata13_stuck.patch --expect-fail --timeout 600 \
     --plusargs "+symbols=8200 +watchdog_us=20000" symbols_wrap
   BENCH FAIL at 1673899.233 ns: symbols wrap at 8192 symbols: SYMBOLS reads 0, expected 8192


3. Backward guard of the sequencer
----------------------------------

The guard is the condition ``backward || stage_lane_valid`` in the update of
the lanes' backward flag (rtl/crsic_sequencer.sv, line 570). It holds the flag
low until the first group of a backward sweep reaches the lanes. With the
guard removed (tests/cases/sequencer_backward_guard.patch) the flag follows
``sweep_backward`` one cycle later, and all eleven sign-off runs pass.

No directed case can need the guard, because it acts only while the lanes'
last two stages are empty. The CRSIC Specification, section 6, gives the
argument. tb/crsic_guard_monitor.sv checks it in simulation. It models the
unguarded flag and fails a run when the two flags differ, in that cycle or the
one before, while lane 0 holds a valid group in its last two stages (the lanes
share one valid pipeline).

.. code-block:: none

   tb/run_bench.sh --guard --design
   bench: guard acted in 1316 cycles in all
   bench: 11 of 11 runs pass

The guard acted for four cycles in each backward sweep and never with a group
in those stages. To see the monitor fail,
tests/cases/sequencer_early_backward.patch starts each backward sweep when the
last forward group enters the lanes instead of when it leaves them.

.. code-block:: none

   tb/run_bench.sh --guard --patch tests/cases/sequencer_early_backward.patch --expect-fail registers
   BENCH FAIL at 4156.868 ns: backward guard acted with a group in the lanes' last stages (valid 1110)
   bench: registers             seed 1      0.4 s  PASS (failed as expected: at 4156.868 ns: backward
     guard acted with a group in the lanes' last stages (valid 1110)), guard acted in 12 cycles, 9 with a
     group in the lanes


4. Sign-off checks after the changes
------------------------------------

The sign-off command was run on the groups that these changes touch, with
``--only design,bench`` and then ``--only design``. The results are given
below.

======  =====================================================  ================
Group   Sources                                                Result
======  =====================================================  ================
bench   extended bench, rtl/crsic_sync.sv with the branch      15 of 15 items
design  the same                                               13 of 14 items
design  rtl/crsic_sync.sv as at f9702b0                        14 of 14 items
======  =====================================================  ================

The bench gave the same figures as the third sign-off run
(``bench_latency_cycles=1898 bench_throughput_cycles_per_symbol=1896``).
Without its define the branch is not compiled, so the bench ran the frozen
logic.


5. Not checked
--------------

The reset synchronisers are not jittered, and the 87-bit staging copy, a
qualified crossing, is copied in the modelled cycle only. No jitter run was
made on a netlist. The bench's clock gate and macro models are its own, not
those of sign-off, and tb/crsic_sync_jitter.sv must be kept in step with
rtl/crsic_sync.sv by hand. symbols_wrap is not a sign-off run, because it
takes far longer than the bench's 40 s, so the sign-off mutant check still
counts mutant 29 as a survivor. The mutant and coverage checks were not run
again.


6. Runs on the reset repair
---------------------------

``make -k bench-long`` was run on commit f6aa0ba, which has the RTL of
7858733 and the bench with its run reset_edge, with reset_edge added to the
jitter runs as in the Makefile that lands with this record. It took 15 min 55 s at the lowest priority beside a layout
run. The results are given below.

=====================================  ==============================================
Run                                    Result
=====================================  ==============================================
bench-jitter, 12 seeds, 7 tests        84 of 84 pass, 5,369 changes delayed one cycle
bench-symbols                          symbols_wrap passes in 37.3 s
bench-symbols-bad                      fails as expected at 8,192 symbols
bench-guard, 12 runs                   12 of 12 pass, guard acted in 1,328 cycles
bench-guard-bad                        fails as expected (valid 1110)
bench-reset-edge-bad                   fails as expected
=====================================  ==============================================

bench-reset-edge-bad runs reset_edge on tests/cases/reset_ports_with_logic.patch,
which resets the port flops from the third stage with the logic. The bench
then reports the following.

.. code-block:: none

   bench: reset_edge            seed 1      0.4 s  PASS (failed as expected: at 396.632 ns: s_axis
     beat transferred at clk edge 4 after the fall of rst_n, with the ingest logic in reset)

The reset synchronisers are still not jittered, since they are plain flops
in the RTL and the jitter model replaces ``crsic_sync`` only. On the RTL of
release 1.2, reset_edge fails on the APPLY lost at ``apb_clk`` edge 3 but
not on the ``s_axis`` beat lost at ``clk`` edge 3, because that beat belongs
to a packet that the reset drops in any case and no port shows the
difference.

