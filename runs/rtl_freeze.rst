RTL freeze of the crsic block
=============================

1. Frozen commit
----------------

The RTL is frozen at commit f9702b0. The files under rtl/ and design.json
have not changed since that commit; later commits changed the bench, the
flow, the checks and the records only. A change to the frozen RTL needs a
reason from a report, a review finding or a failing test, and a new run
through the flow and sign-off.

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
