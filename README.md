# CRSIC: LTE CRS interference canceller, one receive antenna

`crsic` is one flat block on ASAP7 that takes one receive antenna's 20 MHz LTE
frequency grid, one CRS-bearing symbol at a time, estimates the channel of
CRS ports 0 and 1 of every tracked cell, removes the neighbour cells' pilots
from the grid and hands the cleaned grid and the serving cell's estimates to
the equalizer. It runs at 1.0625 GHz (941 ps) with an APB3 register port on its
own 200 MHz clock, tracks three cells (six estimation lanes) and holds eight
256x128 SRAMs. The specification is doc/specification.rst, the ports and
registers doc/interface.rst, and the integration notes doc/integration.rst.

![Routed layout of the block of sign-off run 10 (make image-route); the Vt swaps of sign-off run 11 moved no cell or wire](runs/crsic_route.png)

## Status

Release 1.2 is commit 3048eee, whose flow adds the leakage recovery stage.
It was built from a clean checkout with an empty build folder by `make
signoff SIGNOFF_FLAGS=--record`, which ended in SIGNOFF PASS with 28 checks
passed and every project check passing, the idle share at SS, TT and FF
among them, and `signoff run --release` on the same build then gave SIGNOFF
PASS with 29 passed, lock and record included (run record *Releases of the
crsic block*, section 1). No row stands in signoff/pending. Every figure of
the release run equals those of sign-off run 11 on the main build (run record
*Sign-off runs of the crsic block*, section 11). The figures below are those
of the release run on commit 3048eee.

Release 1.1 (commit 06132d0) stays buildable and signed off: both release
runs gave SIGNOFF PASS (run record *Releases of the crsic block*, section 2). Its block misses the
idle share at SS (13.92%), which the specification now holds at every
corner. The RTL is frozen at commit f9702b0 (run record *RTL freeze of the crsic block*). Figures
that rest on the typical-only SRAM model are estimates.

The specification's targets and the figures of the release 1.2 block are
listed below. SS, TT and FF figures are given in that order.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup with 5% OCV (7.1) | 941 ps, slack >= 0 at SS | +5.9 ps at SS, +104.3 ps at TT, +155.5 ps at FF (func) | release run 1.2 |
| Hold at every corner (7.1) | slack >= 0 | +13.2 ps at SS, +12.8 ps at TT, +6.2 ps at FF | release run 1.2 |
| APB clock (7.1) | 5 ns | setup +1,680.2 / +1,909.2 / +2,035.2 ps, hold +42.7 / +26.9 / +16.5 ps | release run 1.2 |
| Shift mode (7.1) | 10 ns, scan_en = 1 | setup +745.7 / +815.7 / +851.9 ps, hold +13.2 / +12.8 / +6.2 ps | release run 1.2 |
| Port budgets, s_axis, m_grid, m_est, apb, scan (7.4) | outside delays of 376, 470, 423, 2,500 and 376 ps | every port met in both modes; Liberty port arcs within their shares with at least 26.2 ps of margin | release run 1.2, make views-arcs |
| Port registers within 5% of the period of the mean clock arrival (7.4) | 47.05 ps | 42.0 / 29.4 / 29.0 ps (9,469 registers) | release run 1.2 |
| Register clock-pin slew (7.1) | at most 60 ps at TT | 35.1 ps (41.6 ps at SS, 32.9 ps at FF in the views); the eight SRAM clock pins up to 63.2 ps at SS | release run 1.2, make clock-report |
| SRAMs clocked ahead of the register mean (7.3) | about 50 ps | 23.4 to 43.6 ps at SS, 31.0 to 44.3 ps at FF, under 50 ps at every macro, as in release 1.1 | release run 1.2, make clock-report |
| Smoother loop and SRAM paths (7.2, 7.3) | inside the 941 ps at SS | loop register inputs +6.1 ps; SRAM address and write inputs +244.0 ps, read outputs to their registers +583.9 ps at SS; hold at the macro inputs +16.6 / +12.8 / +10.8 ps | release run 1.2, sign-off's endpoint tables |
| Clock-domain crossings (7.5) | synchronisers, one clk period on crossing paths | crossings check passed | release run 1.2 |
| Latency, isolated four-pass symbol (5) | at most 2,100 cycles | 1,898 cycles | release run 1.2, bench |
| Back-to-back symbols at four passes (5) | engine-bound | 1,896 cycles a symbol | release run 1.2, bench |
| Placed cells (1, 12.1) | about 50,000 (corrected 53,900 synthesised, 63,300 placed) | 53,879 after synthesis, 64,212 placed | release run 1.2 |
| Outline (12.1) | die 161.298 x 241.110 um, core 159.138 x 238.950 um, 3:2 | die 38,891 um2, core 38,026 um2, height to width 1.502 | release run 1.2 |
| Utilisation (12.1) | 54% | 9,363.9 um2 of standard cells and 11,235.8 um2 of macros, 54.2% of the core | release run 1.2 |
| Macros (12.2) | two rows of four on the north and south edges | placed as planned, check-floorplan passes | CI (make ci) |
| Pin sides and layers (12.3) | streams west and east on M4 and M6, APB north and clock, reset and scan south on M5 and M7 | check-floorplan passes on every port | CI (make ci) |
| Spare gates (12.4) | about 0.5% of the cells | 336 gates in 56 groups | closure run |
| Idle share, standard cells (11.3) | at most 12% of full load at every corner | 10.55% at SS, 7.65% at TT, 7.64% at FF (release 1.1: 13.92%, 8.03%, 7.74%) | make check-idle-power, release run 1.2 |
| Full-load power (11.3) | (reported) | sign-off 43.72 / 47.09 / 53.26 mW (27.83 mW of each the SRAM model, an estimate); project check, standard cells, 19.18 / 23.37 / 30.65 mW | release run 1.2 and its SS and FF runs |
| Static IR drop (11.2) | within 2% per rail | VDD 1.37 / 1.32 / 1.41%, VSS 0.54 / 0.52 / 0.56% | release run 1.2 and its SS and FF runs |
| SLVT share (11.3) | at most 35% of cells | 3.6%; LVT 14.5%, RVT 81.8% | make check-vt-mix, release run 1.2 |
| Clock gating (9) | at least 90% of the flops behind a gate | 98.7% of 9,622 flops | make check-gating, release run 1.2 |
| Scan chains and length (10) | 13 chains of at most 800 flops, every flop on a chain | 13 chains, the longest 790 flops, every chain shifted on the routed netlist | make check-scan-shift, release run 1.2 |
| Buffer at every switching port (12.3) | every port | every port, the 26 scan ports included | release run 1.2 |
| Signal layers (1, 11.1) | M1 to M7, M8 and M9 for the grid | M2 to M7, none above M7 | release run 1.2 |
| Router and deck violations (13) | none | 0 and 0 | release run 1.2 |
| LVS (13) | every item | 7 of 7 | release run 1.2 |
| Bench, coverage, mutants (13) | every run passes; 90% of lines and branches; 85% and 70% of the mutants | 15 of 15 items; 99.9% lines, 99.6% branches; 26 of 30 and 19 of 20 | release run 1.2 |
| CI time | about 20 minutes | 11 min 18 s for .ci/run on commit a76a204, beside a release build | run record *Time of the CI run*, section 6 |

The numbers in parentheses are the sections of the specification. Power and
IR drop at SS and FF come from sign-off's own power and ir checks run at
that corner (`make signoff-corners`, signoff/crsic_ss.toml and
crsic_ff.toml), and the SRAM's power is its typical model's at every
corner. The idle share comes from the project's check, which simulates the
routed netlist once and reads every corner on that activity.

## Closed and open

Closed: the specification and its review table (doc/), the bit-exact model
and its vectors, the full RTL at three tracked cells (frozen at f9702b0), the
self-checking bench, coverage and mutants at their bars, the delayed
crossings, the SYMBOLS wrap and the sequencer guard (run record *Verification runs outside sign-off*),
scan insertion with a buffer at every scan port, the outline fixed at the
freeze figures with the spare gates, the clock tree with every SRAM clocked
ahead of the registers, routing on M2 to M7, the ECO stage (two rounds, no
router or deck violation), leakage recovery with the idle share under 12% at
every corner, sign-off with no pending row, power and IR drop from sign-off
at SS, TT and FF, the hand-off views and their checks, CI under its time
aim, and release 1.2 from a clean checkout with SIGNOFF PASS in both of its
runs.

Open: nothing is pending at sign-off. Hold at FF has
6.2 ps of margin in the block, just above the 6 ps floor that leaves room
for the 4 to 6 ps by which hold inside a top can read worse than in the
block alone (`signoff help closing`); the top should still time the block
flat with its netlist and SPEF (*CRSIC Integration Notes*, section 11). The clock
network keeps its LVT and SLVT cells, which leak 0.15 mW at SS, and the
recovery stage swapped 39 dummy loads of the clock tree to RVT, because its
clock trace misses their cell name (skew, slew and the SRAM leads moved by
under 0.1 ps). The SRAM leads are under the clock plan's 50 ps at every
macro, with hold at the macro inputs met.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench (eleven sign-off runs, one long run), the synchroniser delay model and monitors |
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
| `make ci` | the test command (`.ci/run` calls it at four threads; 11 min 18 s on commit a76a204 beside a release build, run record *Time of the CI run*): `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and constraint checks with their bad inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make leakage`, `make final` | the flow up to a stage (each stage is redone when its inputs' content changes); `eco` repairs the routed block in two rounds (edits with every wire redrawn, then Vt swaps alone for setup and for hold at FF), `leakage` swaps cells with setup slack to slower Vt flavours, and the final stage takes its database; `make eco-report` gives the routed block's figures without an edit |
| `make views` | hand-off views in build/views: GDS, LEF, netlist with and without physical cells, SPEF and Liberty at SS, TT and FF, and a stand-alone SDC per mode and corner, each read back; `make views-bad` shows each view check failing on a wrong view; `make views-arcs` reads the models' port arcs against the block shares, `make views-arcs-bad` fails on a hand-written model |
| `make checks` | the project's own checks on the final netlist and database, each with its bad companion |
| `make power-breakdown` | power of every cell by class, Vt flavour and unit over the idle-power check's windows, after `make check-idle-power` |
| `make signoff-corners` | sign-off's power and ir checks at SS and FF, each in a run of its own (part of `make signoff`) |
| `make bench-long` | bench runs outside CI: crossings with a late-resolving synchroniser model, the SYMBOLS wrap past 65,536, the sequencer guard monitor, each with its bad companion (run record *Verification runs outside sign-off*) |
| `make signoff` | every result from a clean checkout to GDS, the full sign-off run, the project's own checks, the power breakdown and sign-off's power and IR drop at SS and FF (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `python3 model/gen_vectors.py` | regenerates tests/cases from the model |
