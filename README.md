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

FIGURES_COMMIT

TARGET_TABLE

## Closed and open

STATUS_TEXT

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and constraint checks with their bad inputs |
| `make place`, `make route`, `make final` | the flow up to a stage (each stage is redone when its inputs' content changes) |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in build/views |
| `make signoff` | every result from a clean checkout to GDS, the full sign-off run and the project's own checks |
| `python3 model/gen_vectors.py` | regenerates tests/cases from the model |
