# CRSIC: LTE CRS interference canceller, one receive antenna

`crsic` is one flat block on ASAP7 that takes one receive antenna's 20 MHz LTE
frequency grid, one CRS-bearing symbol at a time, estimates the channel of
CRS ports 0 and 1 of every tracked cell, removes the neighbour cells' pilots
from the grid and hands the cleaned grid and the serving cell's estimates to
the equalizer. It runs at 1.0625 GHz (941 ps) with an APB3 register port on its
own 200 MHz clock, tracks three cells (six estimation lanes) and holds eight
256x128 SRAMs. The specification is doc/specification.rst, the ports and
registers doc/interface.rst.

![Routed layout](runs/crsic_route.png)

## Status

The block is **not signed off**: the last sign-off run ended in
SIGNOFF FAIL, on hold, clock skew and slew, and six port buffers, all of
which stand in signoff/pending. The RTL is frozen at commit f9702b0 (runs/rtl_freeze.rst). The
layout and sign-off figures below come from sign-off run 3, `make signoff`
on commit 7fc3426, whose build folder was started empty at commit f752a66;
the stages up to routing were built once, and the final stage again in
that run, from files whose content is unchanged since (runs/flow_balance.rst, runs/signoff.rst, section 3). The routed
standard cells take 9,264.7 um2 and the eight SRAMs 11,235.8 um2, so at 54%
utilisation and 3:2 the core becomes 159.138 x 238.950 um and the die
161.298 x 241.110 um; the present outline (157.41 x 235.17 um die) is 57.1%
full. Figures that rest on the typical-only SRAM
model are estimates. The table gives each target of the specification
against the measured result and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | +17.3 ps (func), +782.7 ps (shift) | sign-off run 3 |
| Hold at every corner | slack >= 0 | +1.8 ps at SS, +4.1 ps at TT, **-3.1 ps at FF** (17 SRAM ea0 write-data endpoints) | sign-off run 3 |
| APB clock | 200 MHz, asynchronous | +1,841 ps setup at SS, +9.2 ps hold at FF; crossings listed and checked | sign-off run 3 |
| Port registers within 5% of the period of the mean clock arrival | 47.05 ps | **47.2 ps at SS** (2 of 9,469 registers), 35.9 ps at FF | sign-off run 3 |
| Register clock-pin slew at TT | at most 60 ps | **132.1 ps** (101 of 9,622 pins) | sign-off run 3 |
| Buffer at every switching port | every port | **6 scan_out ports without one** | sign-off run 3 |
| Latency, isolated four-pass symbol | at most 2,100 cycles | 1,898 cycles | sign-off run 3, bench |
| Back-to-back symbols at four passes | (engine-bound) | 1,896 cycles a symbol | sign-off run 3, bench |
| Placed cells | about 50,000 | 63,276 (53,879 after synthesis; 1,527 hold buffers) | sign-off run 3 |
| Outline, height to width | 3:2 | 233.010 / 155.250 um core = 1.501 | sign-off run 3 |
| Utilisation | 54% | 57.1% routed (54.6% at the floorplan) | sign-off run 3 |
| Flops behind clock gates | at least 90% | 98.7% | make checks, run 3 |
| SLVT share | at most 35% of cells | 13.0% | make checks, run 3 |
| Scan chains | at most 800 flops, APB on its own chain | 12 clk chains of 789 or 790, one APB chain of 153; shift simulation of the routed netlist passes | make checks, run 3 |
| Static IR drop | within 2% per rail | 0.66% VDD, 0.73% VSS | sign-off run 3 |
| Idle standard-cell power | at most 12% of full load | 5.80% (routed netlist with SPEF, TT) | make checks, run 3 |
| Four-state power-up (R1) | no control output unknown after reset | passes | make checks, run 3 |
| Signal layers | M1 to M7, M8 and M9 for the grid | M2 to M7, none above M7 | sign-off run 3 |
| Router and deck violations | none | 0 and 0 | sign-off run 3 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 15 of 15 items; 99.9% lines, 99.6% branches; 27 of 30 and 19 of 20 | sign-off run 3 |

## Closed and open

Closed: the specification and its review table (doc/), the bit-exact model
and its vectors, the full RTL at three tracked cells (frozen at f9702b0), the
self-checking bench, coverage and mutants at their bars (CI runs coverage on
every commit), scan insertion and a scan shift simulation of the routed
netlist, the clock tree with balanced branches and an early SRAM branch for
six of the eight macros, routing on M2 to M7 without a router or DRC
violation, GDS and the hand-off views, the project's own checks (four-state
power-up, clock-gating share, Vt mix, scan shift, idle power, clock report),
and a complete sign-off run in both modes at every corner.

Open: hold at FF on the 17 write-data endpoints of SRAM ea0 (-3.1 ps); port
skew at SS (two padded registers at 47.2 ps against 47.05); clock-pin slew
at TT (101 pins up to 132.1 ps, from leaf buffers legalised far from their
registers); six scan outputs without a port buffer; the early SRAM branch
for SRAMs ea0 and g1; the outline at 54%; the equalizer's acceptance of the
rule that one output stream may lead the other by at most 11 beats
(doc/integration.rst). The ECO stage (`make eco`, flow/eco.tcl) fixed the
port buffers and most of the slew, but its second route broke the deck,
so the final stage does not take it (runs/flow_balance.rst, section 5). signoff/pending lists each open item with its figure and
cause. The locked limits give `cells = 100000` as the planned size, twice the
specification's 50,000 placed cells, so the sign-off size bar does not bind;
the placed count is compared with 50,000 in the table above instead.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench (eleven runs) |
| model/ | bit-exact Python reference model and the vector generator |
| tests/cases/ | generated vectors and the bad inputs of the project's own checks |
| flow/ | constraints by mode, synthesis, floorplan, pins, power grid, scan, clock and route scripts |
| checks/ | the project's own checks: four-state power-up, clock-gating share, Vt mix, scan shift, idle power |
| signoff/ | sign-off configuration, the specification's locked limits and the open items |
| doc/ | specification, interface, design review table, integration notes |
| runs/ | run table, run records, layout picture and report excerpts |

## Tools

The project needs the installed OpenROAD with OpenROAD-flow-scripts
($FLOW_HOME, platform asap7), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make, and the machine's `signoff` command,
which is the project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it; 23 to 34 minutes on this machine with a routing run beside it): `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and constraint checks with their bad inputs |
| `make place`, `make route`, `make eco`, `make final` | the flow up to a stage (each stage is redone when its inputs' content changes); `eco` repairs the routed block and routes it again |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in build/views |
| `make signoff` | every result from a clean checkout to GDS, the full sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `python3 model/gen_vectors.py` | regenerates tests/cases from the model |
