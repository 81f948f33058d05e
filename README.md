# CRSIC: LTE CRS interference canceller, one receive antenna

`crsic` is one flat block on ASAP7 that takes one receive antenna's 20 MHz LTE
frequency grid, one CRS-bearing symbol at a time, estimates the channel of
CRS ports 0 and 1 of every tracked cell, removes the neighbour cells' pilots
from the grid and hands the cleaned grid and the serving cell's estimates to
the equalizer. It runs at 1.0625 GHz (941 ps) with an APB3 register port on its
own 200 MHz clock, tracks three cells (six estimation lanes) and holds eight
256x128 SRAMs. The specification is doc/specification.rst, the ports and
registers doc/interface.rst.

![Placed layout](runs/crsic_place.png)

## Status

The block is **not signed off**. The RTL, the bench and the flow through
placement are complete; the routed layout and the first complete sign-off run
are open. The table below gives each target of the specification against the
best measured result and the run that gave it. Figures that rest on the
typical-only SRAM model are estimates. The bench, coverage and mutant figures
come from commit 55a6d80 and the layout figures from the run on commit f9702b0;
both have the RTL of this commit. The routed run had not finished detailed
routing when these figures were taken.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | +0.3 ps after placement, -9.8 ps after global route (scan_en into clock-gate test enables), flow timer | runs/flow_route.rst |
| Hold at FF | slack >= 0 | +10.0 ps after global route, flow timer | runs/flow_route.rst |
| APB clock | 200 MHz, asynchronous | constrained; sign-off timing not yet run | |
| Latency, isolated four-pass symbol | at most 2,100 cycles | 1,898 cycles | bench run +test=workload |
| Back-to-back symbols at four passes | (engine-bound) | 1,896 cycles a symbol | bench run +test=workload |
| Placed cells | about 50,000 | 54,096 after placement, 64,233 with the clock tree and 7,993 hold buffers | runs/flow_route.rst |
| Outline, height to width | 3:2 | 233.010 / 155.250 um core = 1.501 | runs/flow_route.rst |
| Utilisation | 54% | 54.6% at the floorplan | CI floorplan check |
| Flops behind clock gates | at least 90% | 98.7% | runs/flow_placement.rst |
| SLVT share | at most 35% of cells | 12.7% | runs/flow_placement.rst |
| Scan chains | at most 800 flops, APB on its own chain | 12 clk chains of 789 or 790, one APB chain of 153 | CI placement check |
| Static IR drop | within 2% per rail | not yet measured | |
| Idle standard-cell power | at most 12% of full load | 2.85% (estimate: placed netlist, ideal clocks, no wires) | checks/idle_power on the placement database |
| Signal layers | M1 to M7, M8 and M9 for the grid | M2 to M7 in global routing | runs/flow_route.rst |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs; 99.9% lines, 99.6% branches; 26 of 30 and 19 of 20 | runs/mutants.rst |

## Closed and open

Closed: the specification and its review table (doc/), the bit-exact model
and its vectors, the full RTL at three tracked cells, the self-checking bench
with eleven runs, coverage and mutants at their bars, the four-state power-up
simulation (`checks/xcheck/run.sh`), the clock-gating and Vt-mix checks, the
constraints for both modes, and the flow through placement with setup within
5 ps.

Open: detailed routing (the first run was stopped in its second pass at
4,271 router markers and was started again from the global-route database),
GDS and the hand-off views; the complete sign-off run in both modes at
every corner; setup on scan_en into the clock-gate test enables (-9.8 ps at
global route); the SRAM clock branch 50 ps ahead of the registers, which the
tree builder did not give; IR drop; the idle-power ratio with the clock tree
and wires, which the check cannot yet simulate; the equalizer's acceptance of
the rule that one output stream may lead the other by at most 11 beats
(doc/integration.rst). The outline is not yet fixed, and the RTL is not yet
declared frozen. signoff/pending lists the open items of the project's own
checks. The locked limits give
`cells = 100000` as the planned size, twice the specification's 50,000 placed
cells, so the sign-off size bar does not bind; the placed count is compared
with 50,000 in the table above instead.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench (eleven runs) |
| model/ | bit-exact Python reference model and the vector generator |
| tests/cases/ | generated vectors and the bad inputs of the project's own checks |
| flow/ | constraints by mode, synthesis, floorplan, pins, power grid, scan, clock and route scripts |
| checks/ | the project's own checks: four-state power-up, clock-gating share, Vt mix, scan shift |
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
| `make place`, `make route`, `make final` | the flow up to a stage (each stage is redone when its inputs' content changes) |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in build/views |
| `make signoff` | every result from a clean checkout to GDS, the full sign-off run and the project's own checks |
| `python3 model/gen_vectors.py` | regenerates tests/cases from the model |
