Leakage recovery of the crsic block
===================================

1. Where idle power goes in release 1.1
---------------------------------------

The release 1.1 block was built again on the main build from commit 18ebed6,
whose flow is that of release 1.1. Its ECO chose the same 71 Vt swaps and
gave the same figures (setup +8.6 ps at SS, hold +6.9 ps at FF). The
idle-power check, now judged at every corner, read it as follows::

    TT            38.1678           23.9022            1.9186      8.03      148
    SS            34.7929           20.5272            2.8574     13.92      145
    FF            45.5939           31.3282            2.4258      7.74      149
    idle_power: FAIL ratio 13.92% is over 12% at SS (664 s)

checks/idle_power/breakdown.py then read the power of every cell over the
same two windows of the same simulation, with the final SPEF, in one timing
session a corner and window. The clock network is traced from the clock
ports: the trunk runs up to the unit gates, and the buffers behind them
form their own class. The instance rows add up to the timer's own group
totals at every corner. Standard-cell power by class, in mW, is listed below.

====================  =====  ======  ======  ======  ======  ======  ======
Class                 Cells  SS      SS      TT      TT      FF      FF
                             full    idle    full    idle    full    idle
====================  =====  ======  ======  ======  ======  ======  ======
Clock trunk           292    1.304   1.304   1.567   1.567   2.110   2.110
Unit clock gates      89     0.109   0.019   0.129   0.017   0.160   0.020
Clock behind gates    2010   4.971   0.139   6.005   0.015   8.035   0.008
Registers             9622   7.388   0.367   8.787   0.164   11.244  0.188
Combinational         51807  6.756   1.028   7.415   0.156   9.778   0.099
Spare gates           392    0.000   0.000   0.000   0.000   0.000   0.000
Total                 64212  20.527  2.857   23.902  1.919   31.328  2.426
Leakage of the total         1.050   1.435   0.144   0.201   0.089   0.124
====================  =====  ======  ======  ======  ======  ======  ======

At idle the trunk draws dynamic power alone, 1.30 to 2.11 mW as the supply
rises from SS to FF, while leakage is 1.435 mW at SS, 0.201 mW at TT and
0.124 mW at FF. The kit's SS libraries are characterised at 100 C, so
leakage is half of the SS idle figure and sets the SS share. Leakage at SS
by Vt flavour and class is listed below, in mW.

====================  ======  ======  ======
Class                 LVT     RVT     SLVT
====================  ======  ======  ======
Combinational         0.083   0.076   0.869
Registers             0.252   0.000   0.004
Clock behind gates    0.110   0.000   0.029
Clock trunk and       0.007   0.000   0.006
unit gates
Cells                 16362   39140   8710
====================  ======  ======  ======

The 8,437 SLVT logic cells (13% of the cells) leak 0.869 mW, 61% of the
SS leakage, and the 9,532 LVT registers leak 0.252 mW. The RVT logic, 38,625
cells, leaks 0.076 mW. The clock network leaks 0.15 mW at SS, a tenth of
the total. By unit, the six lanes hold 41% of the SS leakage, the
cancellation network 23%, the top level's fan-out registers and their logic
13%, the clock network 11% and the output stage 7%. Logic is counted with
the unit whose registers it feeds.

The SS share therefore comes from SLVT logic and LVT registers leaking at
100 C beside the free-running trunk. The trunk is part of the design at
idle (CRSIC Specification, section 11.3), and the RTL is frozen, so the
fix is leakage recovery: SLVT and LVT cells with setup slack go to the next
slower flavour. The idle share at SS falls under 12% once about 0.45 mW of
SS leakage is recovered, since the same amount leaves the full-load figure.

2. The recovery step
--------------------

From commit 1169803 the flow has a stage between the ECO and the final
stage (``make leakage``, flow/leakage.tcl). It swaps data cells and
registers of the routed ECO block to the next slower flavour, SLVT to LVT
and LVT to RVT, each flavour having the same footprint and pins, so that
flow/eco_swap.tcl makes the swaps by odb and no wire moves. Each corner is
loaded in a timing session of its own with the ECO block's extraction,
which the swaps leave valid.

- At SS the candidates are ordered by leakage saved per ps of delay added,
  both read from the kit's Liberty tables (flow/vt_table.py). Cells whose
  paths all keep 300 ps of slack are swapped at once, since a path with
  that slack loses at most 0.4 of its delay when every cell on it slows by
  one flavour. The rest are swapped one at a time, and a swap is kept only
  while the paths through the cell, the drivers of its inputs and the cells
  that it drives keep 5 ps plus a 1 ps cushion. The whole block is checked
  every 100 swaps, and the newest swaps are given back until it holds 5 ps.
  A second pass takes the cells that the first made LVT on to RVT.
- At FF the swaps are made, and wherever hold falls under 6 ps the capture
  register, the swapped cells of the shortest path and the swapped registers
  on the capture register's clock net go back, in that order.
- The clock network (2,343 cells traced from the clock ports through
  buffers, inverters and clock gates) keeps its cells. It leaks 0.15 mW at
  SS, a tenth of the total, and any swap there moves the clock arrivals that
  the tree and the ECO balanced. The trace matches INV but not CKINVDC, so
  39 of the tree builder's dummy loads (CKINVDC inverters whose outputs are
  open, on clock leaf nets) were swapped to RVT. They change only the load
  of their leaf nets, and port-register skew, clock-pin slew and the SRAM
  lead came out as before (section 3).

The 5 ps setup margin covers the difference between the step's timer and
sign-off: the step read the ECO block at +8.6 ps at SS, as sign-off run 10
did, and the ECO's Vt round on the same extraction matched sign-off to
0.1 ps (run record *Closure run of the crsic block on the fixed outline*, section 11). The 6 ps hold floor at FF is
the margin for timing the block flat at a top (`signoff help closing`).

Two faults were found on the main build and fixed before the stage ran in
full. The timer's running worst slack (``sta::worst_slack_cmd``) drifted to
-1,213 ps after some thousands of swaps while every path that
``report_checks`` listed met, so the block check now searches the paths.
The first hold round compared the timer's instance names, which carry no
escapes, with the swap list's database names, found none of the three
capture registers that had taken hold at FF to +4.9 ps, and stopped the
stage. It now maps each path pin to its database instance (commit 49323e1).
The setup round of the run below was made by commit b25e96e, whose setup
round is the same, and the hold round, the swaps and the reports were run
by hand with commit 49323e1's script, after which the stage's stamp was set
by hand. In the release run of release 1.2 the stage ran by make from a
clean checkout, and its logs and swaps equal those below.

The step read, on the main build's ECO block::

    leakage routed   SS setup +8.6 ps, hold +9.7 ps
    leakage: 22558 candidates, 2343 clock cells kept
    leakage: 1615 cells with 300.0 ps of setup slack swapped at once, 0 taken back
    leakage pass 1   SS setup +5.8 ps, hold +13.2 ps
    leakage: pass 1 kept 15975 of 20928 swaps tried one at a time, 0 taken back in all
    leakage: pass 2 kept 2190 of 6309 swaps tried one at a time, 0 taken back in all
    leakage routed   FF setup +149.6 ps, hold +6.9 ps
    leakage swapped  FF setup +153.1 ps, hold +4.9 ps
    leakage: hold pass 1, 3 endpoints under 6.0 ps, 3 swaps taken back, worst hold +6.2 ps
    leakage: 17587 swaps save 0.4040 mW at SS, 0.0623 mW at TT, 0.0388 mW at FF by the kit's tables
    eco_swap: 17587 swaps, 64172 nets with wires before and 64172 after
    leakage written  SS setup +5.9 ps, hold +13.2 ps
    leakage written  TT setup +103.5 ps, hold +12.8 ps
    leakage written  FF setup +153.0 ps, hold +6.2 ps

The swaps by kind and flavour are listed below.

=========================  ======
Swap                       Count
=========================  ======
Logic, SLVT to LVT         4,177
Logic, SLVT to RVT         2,190
Logic, LVT to RVT          3,667
Registers, LVT to RVT      7,549
Registers, SLVT to LVT     4
Total                      17,587
=========================  ======

The setup session took 28 minutes, most of it in the one-at-a-time passes.
The logic rows include the 39 dummy loads of the clock tree (16 LVT and 23
SLVT). Of the 8,437 SLVT logic cells, 6,344 left SLVT. The 2,093 that stay
had under 6 ps of setup slack through them at SS, or lost it on the swap.
Which paths they serve was not read.

3. Before and after
-------------------

The block after the step was signed off by sign-off run 11 (run record *Sign-off runs of the crsic block*,
section 11), and its project checks and breakdown ran in the same `make
signoff`. The figures below set that block against the release 1.1 block
of section 1 (sign-off run 10 for timing and clocks). Power is that of the
standard cells, in mW, from the idle-power check's windows.

===========================  ====================  ====================
Figure                       Release 1.1           After the step
===========================  ====================  ====================
Leakage, idle, SS/TT/FF      1.435 / 0.201 /       0.608 / 0.072 /
                             0.124                 0.044
Leakage, full load,          1.050 / 0.144 /       0.439 / 0.052 /
SS/TT/FF                     0.089                 0.032
Idle power, SS/TT/FF         2.857 / 1.919 /       2.024 / 1.788 /
                             2.426                 2.343
Full-load power, SS/TT/FF    20.527 / 23.902 /     19.181 / 23.369 /
                             31.328                30.650
Idle share, SS/TT/FF         13.92 / 8.03 /        10.55 / 7.65 /
                             7.74%                 7.64%
Setup WNS, SS/TT/FF          +8.6 / +105.6 /       +5.9 / +104.3 /
                             +153.4 ps             +155.5 ps
Hold WNS, SS/TT/FF           +9.7 / +9.5 /         +13.2 / +12.8 /
                             +6.9 ps               +6.2 ps
SLVT, LVT, RVT share         13.6, 25.5, 61.0%     3.6, 14.5, 81.8%
Port-register skew,          42.0 / 29.4 /         42.0 / 29.4 /
SS/TT/FF                     29.0 ps               29.0 ps
Clock-pin slew, SS/TT/FF     42.2 / 35.7 /         41.6 / 35.1 /
                             33.5 ps               32.9 ps
SRAM lead on the register    23.5 to 43.7 ps SS,   23.4 to 43.6 ps SS,
mean                         31.1 to 44.4 ps FF    31.0 to 44.3 ps FF
Sign-off power, SS/TT/FF     not measured /        43.72 / 47.09 /
                             47.60 / not measured  53.26 mW
IR drop VDD, SS/TT/FF        not measured / 1.32%  1.37 / 1.32 / 1.41%
                             / not measured
===========================  ====================  ====================

Sign-off's power and IR drop at SS and FF come from its own power and ir
checks in runs of their own (signoff/crsic_ss.toml and crsic_ff.toml, ``make
signoff-corners``), which gave SIGNOFF PARTIAL with both checks passed, VSS
dropping 0.54% at SS and 0.56% at FF. The idle-power check reads::

    SS            33.4467           19.1811            2.0235     10.55      129
    idle_power: PASS ratio 10.55% at SS, the highest of TT, SS, FF, is at most 12% (609 s)

SS leakage fell by 58% at idle. Full-load power at SS fell by 1.35 mW, of
which 0.61 mW is leakage and the rest internal power, which the RVT tables
give lower than the LVT and SLVT ones. The clock trunk is unchanged (1.303
mW at idle at SS) and is now 64% of the SS idle figure. The clock-pin slews
are those of the hand-off views' timing sessions, and the SRAM lead is the
clock report's (``make clock-report``), run on both blocks with their final
extraction. Both leads are under the specification's 50 ps at some macros,
as they were in release 1.1. Hold at the SRAM inputs is met at every corner.

Recovery was left where it stands in three places. The 2,093 SLVT logic
cells that stay leak 0.197 mW at SS, the clock network's LVT and SLVT cells
0.148 mW, and the 1,987 registers that stay LVT 0.052 mW. A further cut
would need setup margin at SS on the worst paths (the cancellation network
holds the worst one) or a change to the clock network, which the skew
limits bind.
