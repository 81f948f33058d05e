Runs of the crsic block
=======================

Each row is one run that decided something, failed ones too. Slack is in ps
at SS in the func mode for setup and at FF for hold, as the flow's own timer
read it on that stage's database (the sign-off figures are in the record of
the sign-off run). Overflow is the global router's total, DRC the detailed
router's marker count. Area is the standard-cell area in um2 without the
macros (11,236 um2). The record names the run record that describes it.

==  ====================================  ==============  ======  ========  =====  ========  ======  =====  ==================
No  Run                                   Stage reached   WNS     TNS       Hold   Overflow  DRC     Area   Record
==  ====================================  ==============  ======  ========  =====  ========  ======  =====  ==================
1   Trial synthesis, four cells           synthesis       \-      \-        \-     \-        \-      8,743  synth_trial.rst
2   Trial synthesis, three cells          synthesis       \-      \-        \-     \-        \-      7,164  synth_trial.rst
3   Four cells, global placement          global place    -193    -35,328   -8.5   \-        \-      \-     flow_placement.rst
4   Three cells, exceptions lost          placement       -1,885  -298,632  \-     \-        \-      \-     flow_placement.rst
5   Three cells, placed                   placement       -4.5    -21.5     -6.6   \-        \-      8,243  flow_placement.rst
6   Three cells, scan flops resizable     placement       -4.6    -5.2      \-     \-        \-      \-     flow_placement.rst
7   Three cells, clock tree               clock tree      -27.6   -80.4     -41.1  \-        \-      \-     flow_placement.rst
8   Three cells, global route repair      global route    -24.4   -62       \-     0         \-      \-     flow_placement.rst
9   Commit f9702b0, placement             placement       +0.3    0         \-     \-        \-      \-     flow_route.rst
10  Commit f9702b0, clock tree            clock tree      -4.1    -8.9      +9.9   \-        \-      \-     flow_route.rst
11  Commit f9702b0, global route          global route    -9.8    -24.6     +10.0  0         \-      \-     flow_route.rst
12  Commit f9702b0, detailed route        detailed route  \-      \-        \-     0         4,271   \-     flow_route.rst
13  Commit f9702b0, detailed route, 2     detailed route  \-      \-        \-     0         1,209   \-     flow_route.rst
14  Commit 4511be0, clock tree            clock tree      -4.0    \-        +9.9   \-        \-      \-     flow_route.rst
15  Commit 4511be0, detailed route        detailed route  \-      \-        \-     0         0       \-     flow_route.rst
16  Commit f752a66, placement             placement       +0.3    0         \-     \-        \-      \-     flow_balance.rst
17  Commit f752a66, clock tree            clock tree      +3.7    0         +9.8   \-        \-      \-     flow_balance.rst
18  Commit f752a66, global route          global route    +2.8    0         +10.0  0         \-      \-     flow_balance.rst
19  Commit f752a66, detailed route        detailed route  \-      \-        \-     0         0       \-     flow_balance.rst
20  Commit f752a66, first sign-off        sign-off        +17.3   0         -3.1   \-        0       9,265  signoff.rst
21  Commit 1ccd9d9, ECO sign-off          sign-off        +6.7    0         -3.2   \-        24,089  9,277  signoff.rst
22  Commit 7fc3426, third sign-off        sign-off        +17.3   0         -3.1   \-        0       9,265  signoff.rst
23  Commit e19a8bf, fixed outline         placement       +0.7    0         \-     \-        \-      8,443  flow_closure.rst
24  Commit 12082e7, clock tree            clock tree      -25.1   -61.0     +9.9   \-        \-      \-     flow_closure.rst
25  Commit c99038f, global route          global route    -21.1   -110      \-     \-        \-      \-     flow_closure.rst
26  Commit 5f43f6d, global route          global route    -28.8   -248      +10.0  0         \-      \-     flow_closure.rst
27  Commit 5f43f6d, detailed route        detailed route  \-      \-        \-     0         0       \-     flow_closure.rst
28  Closure run, fourth sign-off          sign-off        -1.4    -1.6      -11.2  \-        0       9,358  signoff.rst
29  Commit 0992665, ECO round             ECO route       +5.7    \-        +5.1   \-        2,530   \-     flow_closure.rst
30  Commit 1777230, fifth sign-off        sign-off        -1.4    -1.6      -11.2  \-        0       9,358  signoff.rst
31  Commit 6ade8ea, ECO, wires redrawn    ECO route       +7.4    \-        +8.0   \-        0       \-     flow_closure.rst
32  Commit 6ade8ea, sixth sign-off        sign-off        -13.6   \-        -67.2  \-        0       \-     signoff.rst
33  Commit 4451242, ECO, Vt on the clock  ECO route       +7.5    \-        +6.0   \-        0       \-     flow_closure.rst
34  Commit 4451242, seventh sign-off      sign-off        -0.5    -1.0      +0.7   \-        0       9,364  signoff.rst
35  Commit d4da04d, eighth sign-off       sign-off        +8.6    0         +0.7   \-        0       9,364  signoff.rst
36  Commit 737dddb, ninth sign-off        sign-off        +8.6    0         +0.7   \-        0       9,364  signoff.rst
37  Commit 737dddb, release run           sign-off        +8.6    0         +0.7   \-        0       9,364  release.rst
38  Commit 06132d0, ECO, hold by Vt       ECO swaps       +8.6    \-        +6.9   \-        \-      \-     flow_closure.rst
39  Commit 06132d0, tenth sign-off        sign-off        +8.6    0         +6.9   \-        0       9,364  signoff.rst
40  Commit 06132d0, release run           sign-off        +8.6    0         +6.9   \-        0       9,364  release.rst
41  Commit 1169803, leakage step          leakage swaps   +5.0    \-        \-     \-        \-      \-     leakage_recovery.rst
42  Commit b25e96e, leakage step          leakage swaps   +5.9    \-        +4.9   \-        \-      \-     leakage_recovery.rst
43  Commit 49323e1, leakage step          leakage swaps   +5.9    \-        +6.2   \-        \-      \-     leakage_recovery.rst
44  Commit 49323e1, eleventh sign-off     sign-off        +5.9    0         +6.2   \-        0       9,364  signoff.rst
45  Commit 3048eee, release run           sign-off        +5.9    0         +6.2   \-        0       9,364  release.rst
46  Commit 7858733, clock tree            clock tree      -7.5    \-        +9.9   \-        \-      \-     reset_repair.rst
47  Commit f6aa0ba, release run           sign-off        -6.7    -1,278    +5.6   \-        0       9,308  reset_repair.rst
48  Commit d2a296e, leakage and sign-off  sign-off        +5.1    0         +5.6   \-        0       9,308  reset_repair.rst
49  Commit ff4a10e, release 1.3           sign-off        +5.1    0         +5.6   \-        0       9,308  release.rst
==  ====================================  ==============  ======  ========  =====  ========  ======  =====  ==================

Rows 20 to 22 give the sign-off command's own figures, with DRC as its deck's
violation count. Rows 14 and 15 are the second run of the RTL of commit f9702b0, with the
SRAM clock branch of the flow of commit 4511be0. Row 12 is the detailed router at 90% of its second pass, where the run was
stopped (DRC is the router's marker count at that point). Row 13 is the same
stage started again from the global-route database, after its third pass,
still running when the table was last written. Rows 3 to 8 ran on working copies of the RTL that preceded commit 45057f8:
rows 5 to 8 on three cells with 13 scan chains given on the command line,
before the cancellation network took its fifth stage.

Row 29 gives the ECO's own timer after its edits and, as DRC, the router's
markers after the first pass of its third route, which was stopped. Rows 28
and 30 judged the same routed block.

Rows 31 and 33 give the ECO's own timer after its edits and, as DRC, the
router's markers after its last pass. Row 35 failed LVS on two open nets
and was stopped; row 36 signed the block off, and row 37 is the release
run from an empty build folder, with the same figures. Row 38 is the ECO's
second round with its hold step, read by its own timer on the main build's
first-round database, row 39 signed that block off, and row 40 is the
release run of the same commit from an empty build folder, with the same
figures.

Row 41 was the first form of the leakage step on the main build's ECO
block, read by its own timer at SS and stopped in its first pass, when its
block check was taking back most of every 500 swaps. Row 42 is the step
with the cushion, whose hold round at FF stopped the stage at +4.9 ps.
Row 43 is the same setup round with the mended hold round run by hand, and
row 44 signed that block off. Row 45 is the release run of commit 3048eee,
which has the flow of commit 49323e1, from an empty build folder, with the
same figures.

Row 46 is the first run of the reset repair on the main build, which
stopped at the clock stage on a clock-pin slew of 69.3 ps at TT. Row 47 is
the release run of commit f6aa0ba from an empty build folder, which failed
sign-off on input-port paths. Row 48 redid the leakage stage and all after
it on a copy of row 47's build folder and signed the block off. Row 49 is the release run
of commit ff4a10e from an empty build folder, with the same figures.
