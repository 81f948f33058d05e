# CRSIC: LTE CRS interference canceller, one receive antenna

`crsic` is one flat block on ASAP7 that takes one receive antenna's 20 MHz LTE
frequency grid, one CRS-bearing symbol at a time, estimates the channel of
CRS ports 0 and 1 of every tracked cell, removes the neighbour cells' pilots
from the grid and hands the cleaned grid and the serving cell's estimates to
the equalizer. It runs at 1.0625 GHz (941 ps) with an APB3 register port on its
own 200 MHz clock, tracks three cells (six estimation lanes) and holds eight
256x128 SRAMs. The specification is doc/specification.rst, the ports and
registers doc/interface.rst, and the integration notes doc/integration.rst.

![Routed layout of the block of the sign-off run of commit d2a296e, which release 1.3 equals (flow/image.tcl, as make image-route)](runs/crsic_route.png)

## Status

The block carries the reset repair: the port flops reset one edge ahead of
the logic behind them, and both mode files derate the SRAM's setup and hold
checks by 10% (run record *Reset repair of the crsic block*). It is the
first RTL change since the freeze at f9702b0 (run record *RTL freeze of the
crsic block*, section 3).

Release 1.3 is commit ff4a10e. Its figures below come from its release
run: a clean checkout of ff4a10e beside the locked limits, with an empty
build folder, built and judged by one `make signoff THREADS=12
SIGNOFF_FLAGS=--record` (SIGNOFF PASS with 28 checks passed, the project
checks and sign-off's power and ir checks at SS and FF passing) and then by
`signoff run --release` (SIGNOFF PASS with 29 checks passed, lock and record
among them) (run record *Releases of the crsic block*, section 1). Its
block's timing, size and power figures equal those of the sign-off run of
commit d2a296e (run record *Reset repair of the crsic block*, section 5).

Release 1.2 (commit 3048eee), without the reset repair, is the previous
release. Figures that rest on the typical-only SRAM model are estimates. SS, TT and
FF figures are given in that order.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup with 5% OCV (7.1) | 941 ps, slack >= 0 at SS | +5.1 ps at SS, +112.5 ps at TT, +167.6 ps at FF (func) | release 1.3 |
| Hold at every corner (7.1) | slack >= 0 | +11.9 ps at SS, +10.2 ps at TT, +5.6 ps at FF | release 1.3 |
| APB clock (7.1) | 5 ns | setup +1,729.8 / +1,935.1 / +2,051.1 ps, hold +44.7 / +27.3 / +17.1 ps | release 1.3 |
| Shift mode (7.1) | 10 ns, scan_en = 1 | setup +745.6 / +814.3 / +848.9 ps, hold +11.9 / +10.2 / +5.6 ps | release 1.3 |
| Port budgets, s_axis, m_grid, m_est, apb, scan (7.4) | outside delays of 376, 470, 423, 2,500 and 376 ps | every port met in both modes; the Liberty arc check passed | release 1.3, make views-arcs |
| Port registers within 5% of the period of the mean clock arrival (7.4) | 47.05 ps | 31.4 / 23.6 / 19.1 ps (9,470 registers) | release 1.3 |
| Register clock-pin slew (7.1) | at most 60 ps at TT | 39.2 ps in sign-off; the eight SRAM clock pins up to 63.3 ps at SS in the clock report | release 1.3; make clock-report on f6aa0ba |
| SRAMs clocked ahead of the register mean (7.3) | about 50 ps | 38.9 to 61.7 ps at SS, 34.4 to 50.5 ps at FF | make clock-report on f6aa0ba (the leakage stage moves no clock cell) |
| Smoother loop and SRAM paths (7.2, 7.3) | inside the 941 ps at SS | every setup path at SS +5.1 ps or more; SRAM address and write inputs +206.5 ps, read outputs to their registers +595.6 ps at SS; hold at the macro inputs, checks derated by 10%, +50.7 / +25.9 / +10.0 ps | release 1.3, sign-off's endpoint tables |
| Clock-domain crossings (7.5) | synchronisers, one clk period on crossing paths | crossings check passed | release 1.3 |
| Latency, isolated four-pass symbol (5) | at most 2,100 cycles | 1,898 cycles | release 1.3, bench |
| Back-to-back symbols at four passes (5) | engine-bound | 1,896 cycles a symbol | release 1.3, bench |
| Placed cells (1, 12.1) | about 50,000 (corrected 53,900 synthesised, 63,300 placed) | 53,016 after synthesis, 64,117 placed | release 1.3 |
| Outline (12.1) | die 161.298 x 241.110 um, core 159.138 x 238.950 um, 3:2 | die 38,891 um2, core 38,026 um2, height to width 1.502 | release 1.3 |
| Utilisation (12.1) | 54% | 9,307.5 um2 of standard cells and 11,235.8 um2 of macros, 54.4% of the core | release 1.3 |
| Macros (12.2) | two rows of four on the north and south edges | placed as planned, check-floorplan passes | CI (make ci) |
| Pin sides and layers (12.3) | streams west and east on M4 and M6, APB north and clock, reset and scan south on M5 and M7 | check-floorplan passes on every port | CI (make ci) |
| Spare gates (12.4) | about 0.5% of the cells | 336 gates in 56 groups | closure run |
| Idle share, standard cells (11.3) | at most 12% of full load at every corner | 10.11% at SS, 7.01% at TT, 6.94% at FF | make check-idle-power on release 1.3 |
| Full-load power (11.3) | (reported) | 43.44 / 46.70 / 52.71 mW in sign-off, of which 27.82 mW is the SRAM model, an estimate | release 1.3 and its SS and FF runs |
| Static IR drop (11.2) | within 2% per rail | VDD 0.82 / 0.81 / 0.86%, VSS 0.53 / 0.51 / 0.55% | release 1.3 and its SS and FF runs |
| SLVT share (11.3) | at most 35% of cells | 4.4%; LVT 14.6%, RVT 80.9% | make check-vt-mix on release 1.3 |
| Clock gating (9) | at least 90% of the flops behind a gate | 98.7% of 9,624 flops | make check-gating on release 1.3 |
| Scan chains and length (10) | 13 chains of at most 800 flops, every flop on a chain | 13 chains, the longest 790 flops, every chain shifted on the routed netlist | make check-scan-shift on release 1.3 |
| Buffer at every switching port (12.3) | every port | every port, the 26 scan ports included | release 1.3 |
| Signal layers (1, 11.1) | M1 to M7, M8 and M9 for the grid | M2 to M7, none above M7 | release 1.3 |
| Router and deck violations (13) | none | 0 and 0 | release 1.3 |
| LVS (13) | every item | 7 of 7 | release 1.3 |
| Bench, coverage, mutants (13) | every run passes; 90% of lines and branches; 85% and 70% of the mutants | 16 of 16 items (twelve runs, reset_edge among them); 99.9% lines, 99.6% branches; 26 of 30 and 19 of 20, the survivors those of run record *Mutants and coverage of the bench* | release 1.3 |
| CI time | about 20 minutes | 13 min 5 s for .ci/run on commit ff4a10e, beside a release build | run record *Time of the CI run*, section 8 |

The numbers in parentheses are the sections of the specification. Power and
IR drop at SS and FF come from sign-off's own power and ir checks run at
that corner (`make signoff-corners`, signoff/crsic_ss.toml and
crsic_ff.toml), and the SRAM's power is its typical model's at every
corner. The idle share comes from the project's check, which simulates the
routed netlist once and reads every corner on that activity.

## Closed and open

Closed: the specification and its review table (doc/), the bit-exact model
and its vectors, the full RTL at three tracked cells with the reset repair,
the self-checking bench with the reset-edge run, coverage and mutants at
their bars, the delayed crossings, the SYMBOLS wrap and the sequencer guard
(run record *Verification runs outside sign-off*), the SRAM's checks derated
in both modes, scan insertion with a buffer at every scan port, the outline
fixed at the freeze figures with the spare gates, the clock tree with every
SRAM clocked ahead of the registers, routing on M2 to M7, the ECO stage,
leakage recovery with the idle share under 12% at every corner, release
1.3 of the repaired block with SIGNOFF PASS and no pending row, the hand-off
views and their checks, CI under its time aim, and the Interface's reset edges,
cycle-bound convention and clock-period limit.

Open:

- Hold at FF has 5.6 ps of margin in the block, under the 6 ps floor that
  leaves room for the 4 to 6 ps by which hold inside a top can read worse
  than in the block alone (`signoff help closing`). The top must time the
  block flat with its netlist and SPEF (*CRSIC Integration Notes*, section 11).
- The ECO stage reads its SDC before the parasitics, as the leakage stage
  did, so its port budgets count from a register chosen without wires. On
  this block its result read +5.2 ps at SS in either order, and it was left
  as it is.
- The clock network keeps its LVT and SLVT cells, the recovery stage swaps
  CTS dummy loads (CKINVDC) to RVT because its clock trace misses that cell
  name, and the eight SRAM clock pins reach 63.3 ps of slew at SS, where the
  limit applies at TT.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench (twelve sign-off runs, one long run), the synchroniser delay model and monitors |
| model/ | bit-exact Python reference model and the vector generator |
| tests/cases/ | generated vectors and the bad inputs of the project's own checks |
| flow/ | constraints by mode, synthesis, floorplan, pins, power grid, scan, spare gate, clock, route and ECO scripts; flow/views/ writes and checks the hand-off views |
| checks/ | the project's own checks: four-state power-up, clock-gating share, Vt mix, scan shift, idle power and its breakdown |
| signoff/ | sign-off configuration with its SS and FF power variants, the specification's locked limits and the open items |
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
| `make ci` | the test command (`.ci/run` calls it at four threads; 13 min 5 s on commit ff4a10e beside a release build, run record *Time of the CI run*): `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and constraint checks with their bad inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make leakage`, `make final` | the flow up to a stage (each stage is redone when its inputs' content changes); `eco` repairs the routed block in two rounds (edits with every wire redrawn, then Vt swaps alone for setup and for hold at FF), `leakage` swaps cells with setup slack to slower Vt flavours, and the final stage takes its database; `make eco-report` gives the routed block's figures without an edit |
| `make views` | hand-off views in build/views: GDS, LEF, netlist with and without physical cells, SPEF and Liberty at SS, TT and FF, and a stand-alone SDC per mode and corner, each read back; `make views-bad` shows each view check failing on a wrong view; `make views-arcs` reads the models' port arcs against the block shares, `make views-arcs-bad` fails on a hand-written model |
| `make checks` | the project's own checks on the final netlist and database, each with its bad companion |
| `make power-breakdown` | power of every cell by class, Vt flavour and unit over the idle-power check's windows, after `make check-idle-power` |
| `make signoff-corners` | sign-off's power and ir checks at SS and FF, each in a run of its own (part of `make signoff`) |
| `make bench-long` | bench runs outside CI: crossings with a late-resolving synchroniser model, the SYMBOLS wrap past 65,536, the sequencer guard monitor, each with its bad companion, and the reset-edge run on a patch that resets the ports with the logic (run record *Verification runs outside sign-off*) |
| `make signoff` | every result from a clean checkout to GDS, the full sign-off run, the project's own checks, the power breakdown and sign-off's power and IR drop at SS and FF (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `python3 model/gen_vectors.py` | regenerates tests/cases from the model |
