Trial synthesis and the number of tracked cells
===============================================

The first synthesis of the full RTL (commit df578b7, ORFS Yosys with the
project's flow/synth.tcl, slow corner, LVT first with SLVT and RVT allowed,
clock gates inserted) was run once with each allowed number of tracked
cells. The table below gives the synthesised counts from synth_stat.txt.

=========  ===========  ==========  ===========  =============  ==================
NUM_CELLS  Cells        Flip-flops  Clock gates  Area (um2)     Gated by synthesis
=========  ===========  ==========  ===========  =============  ==================
4          65,028       10,109      88           19,979         5,494 flops
3          53,312       8,683       86           18,400         4,870 flops
=========  ===========  ==========  ===========  =============  ==================

The cell counts include the eight macros. Repair buffers, the clock tree and
hold buffers add cells after synthesis. The plan expects the placed count to
be 30 to 45% above the synthesised one, so four cells would place at about
85,000 to 94,000 cells and three at about 69,000 to 77,000. Three cells come
nearest the specification's 50,000 placed cells, so NUM_CELLS is set to 3.
The group rate does not depend on it.

Both counts are well above the plan's estimate of about 32,000 synthesised
cells. The largest contributors by flip-flop count are the output unit's two
ten-deep stream buffers (1,850 flops), the cancellation network (1,631) and the
sequencer's macro-side read and write registers (1,135). Nothing was removed
to reach a size, and no logic was added.

The compute domain held about 8,500 flops at three cells in this run, which
needs 11 chains of at most 800 flops, and the APB domain one more, so
SCAN_CHAINS was first set to 12. The RTL of the placement run (Placement runs
of the crsic block) had 9,267 clk flops, and the RTL with the five-stage
network synthesises to 9,622 flops in all, about 9,470 of them on clk. Both
need 12 chains of at most 800 flops, so SCAN_CHAINS is now 13.
