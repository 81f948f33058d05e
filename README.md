# CRSIC: LTE CRS interference canceller, one receive antenna

`crsic` is one flat block on ASAP7 that takes one receive antenna's 20 MHz LTE
frequency grid, one CRS-bearing symbol at a time, estimates the channel of
CRS ports 0 and 1 of every tracked cell, removes the neighbour cells' pilots
from the grid and hands the cleaned grid and the serving cell's estimates to
the equalizer. It runs at 1.0625 GHz (941 ps) with an APB3 register port on its
own 200 MHz clock, tracks three cells (six estimation lanes) and holds eight
256x128 SRAMs. The specification is doc/specification.rst, the ports and
registers doc/interface.rst, and the integration notes doc/integration.rst.

![Routed layout of the block of sign-off run 10 (make image-route)](runs/crsic_route.png)

## Status

The block is **signed off**: sign-off run 10 (`make signoff
SIGNOFF_FLAGS=--record` on commit 06132d0) ended in SIGNOFF PASS with 28
checks passed, none failed and no row in signoff/pending. It judged the
closure run's block on the outline fixed at RTL freeze after the ECO's two
rounds, the second of which now also leaves hold margin at FF
(runs/signoff.rst, section 10; runs/flow_closure.rst, section 11). The RTL
is frozen at commit f9702b0 (runs/rtl_freeze.rst). On the main build the
ECO's second round ran by its own command and the stage's stamp was set by
hand. Release 1.1 is commit 06132d0: `make signoff` from a clean checkout
with an empty build folder gave SIGNOFF PASS with the same figures and
passing project checks, and `signoff run --release` on the same build gave
SIGNOFF PASS (runs/release.rst). Release 1.0 (commit 737dddb) had the
figures of run 9, with hold +0.7 ps at FF. Figures that rest on the typical-only SRAM model are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | +8.6 ps (func), +105.6 ps at TT, +153.4 ps at FF | sign-off run 10 |
| Hold at every corner | slack >= 0 | +9.7 ps at SS, +9.5 ps at TT, +6.9 ps at FF | sign-off run 10 |
| Port registers within 5% of the period of the mean clock arrival | 47.05 ps | 42.0 ps at SS, 29.4 ps at TT, 29.0 ps at FF (9,469 registers) | sign-off run 10 |
| Register clock-pin slew at TT | at most 60 ps | 35.7 ps | sign-off run 10 |
| Buffer at every switching port | every port | every port, the 26 scan ports included | sign-off run 10 |
| SRAMs clocked ahead of the register mean | about 50 ps | 44.9 to 55.0 ps at SS, 38.1 to 46.9 ps at FF (placement parasitics) | closure run, tree stage |
| Latency, isolated four-pass symbol | at most 2,100 cycles | 1,898 cycles | sign-off run 10, bench |
| Back-to-back symbols at four passes | (engine-bound) | 1,896 cycles a symbol | sign-off run 10, bench |
| Placed cells | about 50,000 (corrected planned size 53,900 synthesised, 63,300 placed) | 53,879 after synthesis, 64,212 placed | sign-off run 10 |
| Outline | fixed at RTL freeze: die 161.298 x 241.110 um, core 159.138 x 238.950 um, 3:2 | die 38,891 um2, core 38,026 um2, height to width 1.502 | sign-off run 10 |
| Utilisation | 54% | 9,363.9 um2 of standard cells and 11,235.8 um2 of macros, 54.2% of the core | sign-off run 10 |
| Spare gates | about 0.5% of the cells | 336 gates in 56 groups, 0.53% | closure run |
| Static IR drop | within 2% per rail | 1.32% VDD, 0.53% VSS | sign-off run 10 |
| Power at full load, TT | (reported) | 47.60 mW (27.83 mW of it the SRAM model, an estimate) | sign-off run 10 |
| Signal layers | M1 to M7, M8 and M9 for the grid | M2 to M7, none above M7 | sign-off run 10 |
| Router and deck violations | none | 0 and 0 | sign-off run 10 |
| LVS | every item | 7 of 7 | sign-off run 10 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of the mutants | 15 of 15 items; 99.9% lines, 99.6% branches; 26 of 30 and 19 of 20 | sign-off run 10 |
| CI time | about 20 minutes | 8 min 25 s for .ci/run on commit 1373c05 (11.7 minutes for its parts under load) | runs/ci_time.rst |

The project's own checks ran on the final netlist and database of the same
block (`make checks`, each with its bad companion failing as it should) and
all passed: clock gating 98.7% of the flops (at least 90%), SLVT 13.6% of the
cells (at most 35%), the scan shift simulation of the routed netlist on all
13 chains, the four-state power-up, idle power (section 12 of the
integration notes) and the Liberty models' port arcs against the block
shares at SS, TT and FF.

## Closed and open

Closed: the specification and its review table (doc/), the bit-exact model
and its vectors, the full RTL at three tracked cells (frozen at f9702b0), the
self-checking bench, coverage and mutants at their bars, the delayed
crossings, the SYMBOLS wrap and the sequencer guard (runs/verification.rst),
scan insertion with a buffer at every scan port, the outline fixed at the
freeze figures with the spare gates, the clock tree with every SRAM clocked
ahead of the registers, routing on M2 to M7, the ECO stage (two rounds, no
router or deck violation), sign-off with no pending row, the hand-off views
and their checks, and CI under its time aim.

Open: nothing is pending at sign-off. Hold at FF has 6.9 ps of margin in
the block, above the 4 to 6 ps by which hold inside a top can read worse
than in the block alone (`signoff help closing`); the top should still time
the block flat with its netlist and SPEF (doc/integration.rst, section 11).
Two scan hops stay under the 8 ps that the ECO aims at, because their
launching registers' scan enable lies on the worst setup path. Power and IR
drop at SS and FF rest on the project's own check, since sign-off measures
them at TT only, and the SRAM's power is its typical model's at every
corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench (eleven sign-off runs, one long run), the synchroniser delay model and monitors |
| model/ | bit-exact Python reference model and the vector generator |
| tests/cases/ | generated vectors and the bad inputs of the project's own checks |
| flow/ | constraints by mode, synthesis, floorplan, pins, power grid, scan, spare gate, clock, route and ECO scripts; flow/views/ writes and checks the hand-off views |
| checks/ | the project's own checks: four-state power-up, clock-gating share, Vt mix, scan shift, idle power |
| signoff/ | sign-off configuration, the specification's locked limits and the open items |
| doc/ | specification, interface, design review table, integration notes |
| runs/ | run table, run records, layout picture and report excerpts |

## Tools

The project needs the installed OpenROAD with OpenROAD-flow-scripts
($FLOW_HOME, platform asap7), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with its Tk module (tkinter, for the Liberty arc
check), GNU make, and the machine's `signoff` command, which is the
project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it at four threads; 8 min 25 s on commit 1373c05, runs/ci_time.rst): `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and constraint checks with their bad inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow up to a stage (each stage is redone when its inputs' content changes); `eco` repairs the routed block in two rounds (edits with every wire redrawn, then Vt swaps alone for setup and for hold at FF), and the final stage takes its database; `make eco-report` gives the routed block's figures without an edit |
| `make views` | hand-off views in build/views: GDS, LEF, netlist with and without physical cells, SPEF and Liberty at SS, TT and FF, and a stand-alone SDC per mode and corner, each read back; `make views-bad` shows each view check failing on a wrong view; `make views-arcs` reads the models' port arcs against the block shares, `make views-arcs-bad` fails on a hand-written model |
| `make checks` | the project's own checks on the final netlist and database, each with its bad companion |
| `make bench-long` | bench runs outside CI: crossings with a late-resolving synchroniser model, the SYMBOLS wrap past 65,536, the sequencer guard monitor, each with its bad companion (runs/verification.rst) |
| `make signoff` | every result from a clean checkout to GDS, the full sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `python3 model/gen_vectors.py` | regenerates tests/cases from the model |
