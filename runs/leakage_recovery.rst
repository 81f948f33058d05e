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
