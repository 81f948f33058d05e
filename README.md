# CRSIC: LTE CRS interference canceller, one receive antenna

`crsic` is one flat block on ASAP7 that takes one receive antenna's 20 MHz LTE
frequency grid, one CRS-bearing symbol at a time, estimates the channel of
CRS ports 0 and 1 of every tracked cell, removes the neighbour cells' pilots
from the grid and hands the cleaned grid and the serving cell's estimates to
the equalizer. It runs at 1.0625 GHz (941 ps) with an APB3 register port on its
own 200 MHz clock, tracks three cells (six estimation lanes) and holds eight
256x128 SRAMs. The specification is doc/specification.rst, the ports and
registers doc/interface.rst, and the integration notes doc/integration.rst.

![Routed layout](runs/crsic_route.png)

## Status

The block is **not signed off**. The last sign-off run, run 5 (`make signoff
SIGNOFF_FLAGS=--record` on commit 1777230), judged the router's block of
the closure run on the outline fixed at RTL freeze and ended in SIGNOFF FAIL
with 26 checks passed. What failed is setup (-1.4 ps at SS), hold (-6.0 ps
at SS, -11.2 ps at FF) and port skew (65.6 ps at SS), all listed in
signoff/pending, and the record check, only because two pending rows for
the recorded outline were no longer needed once the run renewed
runs/signoff.csv; those rows are removed since (runs/signoff.rst,
section 5). The RTL is frozen at commit
f9702b0 (runs/rtl_freeze.rst). The closure run was built from an empty
build folder: synthesis to the tree stage from commit e19a8bf, global and
detailed routing from commit 5f43f6d, and the final stage from commit
14e9ddb (runs/flow_closure.rst). Figures that rest on the typical-only SRAM
model are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | **-1.4 ps** (func, 2 endpoints), +108.7 ps at TT | sign-off run 5 |
| Hold at every corner | slack >= 0 | **-6.0 ps at SS, -5.7 ps at TT** (scan_in[4]), **-11.2 ps at FF** (116 scan SI endpoints) | sign-off run 5 |
| Port registers within 5% of the period of the mean clock arrival | 47.05 ps | **65.6 ps at SS** (30 of 9,469), **53.3 ps at TT** (11), 45.0 ps at FF | sign-off run 5 |
| Register clock-pin slew at TT | at most 60 ps | 36.3 ps | sign-off run 5 |
| Buffer at every switching port | every port | every port, the 26 scan ports included | sign-off run 5 |
| SRAMs clocked ahead of the register mean | about 50 ps | 44.9 to 55.0 ps at SS, 38.1 to 46.9 ps at FF (placement parasitics) | closure run, tree stage |
| Latency, isolated four-pass symbol | at most 2,100 cycles | 1,898 cycles | sign-off run 5, bench |
| Back-to-back symbols at four passes | (engine-bound) | 1,896 cycles a symbol | sign-off run 5, bench |
| Placed cells | about 50,000 (corrected planned size 53,900 synthesised, 63,300 placed) | 53,879 after synthesis | sign-off run 5 |
| Outline | fixed at RTL freeze: die 161.298 x 241.110 um, core 159.138 x 238.950 um, 3:2 | die 38,891 um2, core 38,026 um2, height to width 1.502 | sign-off run 5 |
| Utilisation | 54% | 9,358.3 um2 of standard cells and 11,235.8 um2 of macros, 54.2% of the core | sign-off run 5 |
| Spare gates | about 0.5% of the cells | 336 gates in 56 groups, 0.53% | closure run |
| Static IR drop | within 2% per rail | 1.27% VDD, 0.53% VSS | sign-off run 5 |
| Power at full load, TT | (reported) | 47.51 mW (27.83 mW of it the SRAM model, an estimate) | sign-off run 5 |
| Signal layers | M1 to M7, M8 and M9 for the grid | M2 to M7, none above M7 | sign-off run 5 |
| Router and deck violations | none | 0 and 0 | closure run, sign-off run 5 |
| LVS | every item | 7 of 7 | sign-off run 5 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of the mutants | 15 of 15 items; 99.9% lines, 99.6% branches; 26 of 30 and 19 of 20 | sign-off run 5 |
| CI time | about 20 minutes | 11.7 minutes at four threads | runs/ci_time.rst |

The project's own checks ran inside sign-off run 5 (`make checks`, each with
its bad companion failing as it should) on the closure run's final netlist
and database, and all passed: clock gating 98.7% of the flops (at least 90%), SLVT 13.5% of the
cells (at most 35%), the scan shift simulation of the routed netlist, the
four-state power-up, and idle power at 7.87% of full load (at most 12%,
routed netlist with SPEF at TT). The routed clock report is in
runs/flow_closure.rst, section 7.

## Closed and open

Closed: the specification and its review table (doc/), the bit-exact model
and its vectors, the full RTL at three tracked cells (frozen at f9702b0), the
self-checking bench, coverage and mutants at their bars, the delayed
crossings, the SYMBOLS wrap and the sequencer guard (runs/verification.rst),
scan insertion with a buffer at every scan port, the outline fixed at the
freeze figures with the spare gates, the clock tree with every SRAM clocked
ahead of the registers and the clock-pin slew under its limit, routing on
M2 to M7 without a router or deck violation, the ECO stage's cause of the
broken deck (extraction inside the ECO session, runs/flow_closure.rst),
the hand-off views and their checks, and CI under its time aim.

Open: setup at SS (-1.4 ps), hold at SS, TT and FF, and port skew at SS and
TT, each in signoff/pending with its figure and cause; and release 1.0,
which needs a SIGNOFF PASS. The ECO stage (`make eco`) no longer breaks the
deck, and its edits brought its own timer to setup +5.7 ps, hold +5.1 ps
and no register off the window on this block, but its incremental route
stopped three times with DRT-1231 on a scan pin, so the final stage does
not take it (runs/flow_closure.rst, section 9). The hand-off views of the
router's block are built and checked by `make views`; their per-corner
figures are in doc/integration.rst, section 12.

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
Verilog, KLayout, Python 3, GNU make, and the machine's `signoff` command,
which is the project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it at four threads; 8 min 45 s on the closing commit, runs/ci_time.rst): `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and constraint checks with their bad inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow up to a stage (each stage is redone when its inputs' content changes); `eco` repairs the routed block and routes the changed nets, and the final stage takes its database; `make eco-report` gives the routed block's figures without an edit |
| `make views` | hand-off views in build/views: GDS, LEF, netlist with and without physical cells, SPEF and Liberty at SS, TT and FF, and a stand-alone SDC per mode and corner, each read back; `make views-bad` shows each view check failing on a wrong view |
| `make bench-long` | bench runs outside CI: crossings with a late-resolving synchroniser model, the SYMBOLS wrap past 65,536, the sequencer guard monitor, each with its bad companion (runs/verification.rst) |
| `make signoff` | every result from a clean checkout to GDS, the full sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `python3 model/gen_vectors.py` | regenerates tests/cases from the model |
