RTL freeze of the crsic block
=============================

1. Frozen commit
----------------

The RTL was frozen at commit f9702b0 and changed once since, at commit
7858733, for the reset repair (section 3). The files under rtl/ have not
changed since then, and design.json only gained the bench run reset_edge.
A change to the frozen RTL needs a reason from a report, a review finding or
a failing test, and a new run through the flow and sign-off.

2. Figures at freeze
--------------------

The table below gives the verification figures that the first complete
sign-off run (run record *Sign-off runs of the crsic block*, section 1) measured on the frozen RTL.

=================================  ===============  ==============
Item                               Result           Bar
=================================  ===============  ==============
Bench runs                         15 of 15 items   every run
Lines covered                      99.9%            90%
Branches covered                   99.6%            90%
Mutants caught, all modules        26 of 30         26 of 30
Mutants caught, control logic      19 of 20         14 of 20
Gate-level simulation              22 of 22 items   every item
Equivalence, RTL to netlist        6 of 6 items     every item
=================================  ===============  ==============

No sign-off run gave a reason in the RTL for a change: the misses lie in
the clock tree, hold on the SRAM inputs, the port buffers after scan
stitching and the sign-off configuration (run record *Sign-off runs of the crsic block*). The third run
caught 27 of 30 mutants with the same RTL.


3. Reset repair
---------------

The reason was a failing test. In the RTL of f9702b0, ``s_axis_tready`` and
PREADY took their reset at the same edge as the logic behind them, so each
could still complete a transfer at that edge. An APPLY write that completed
at the third ``apb_clk`` edge after ``apb_rst_n`` fell was then lost, and an
``s_axis`` beat taken at the third ``clk`` edge after ``rst_n`` fell was
never stored. The bench run reset_edge fails on that RTL:

.. code-block:: none

   BENCH FAIL at 7447.545 ns: reset edge: APPLY completed without PSLVERR at apb_clk edge 3
     (while apb_rst_n was low), but the next packet was discarded under the old configuration

Commit 7858733 gives ``crsic_reset_sync`` a third stage. The port flops
(``s_axis_tready``, PREADY, PSLVERR and the decoded write select) reset from
the second stage and all other logic from the third, so a port is 0 at every
edge where its logic takes its reset. No other RTL changed. The block was
laid out again from the new RTL (run record *Reset repair of the crsic
block*).

