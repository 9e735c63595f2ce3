Run records
===========

One row per layout or synthesis run that decided something. Slacks are in ps at the SS corner, with ideal clocks
until the clock tree exists. Overflow and DRC count stay empty until a run reaches global and detailed routing. Area
is the cell and macro area that the stage reports. The record named in the last column gives the cause, the fix and
the figures before and after.

====  =======  ===================  =====  =====  =====  ========  =====  ==========  ===============================
Run   Commit   Stage reached        WNS    TNS    Hold   Overflow  DRC    Area um2    Record
====  =======  ===================  =====  =====  =====  ========  =====  ==========  ===============================
1     none     synthesis            .      .      .      .         .      30,363      first synthesis: 130,085 cells
2     daaafe3  synthesis            .      .      .      .         .      28,758      fraction table gates: 116,856
3     3c882f7  placement            +21.5  0      .      .         .      31,699      first placement (scan false path)
4     5da5903  placement            +9.8   0      .      .         .      31,719      first placement
5     6a2a978  placement            +20.9  0      .      .         .      31,803      neighbor pins copy
6     cd3861d  global route         +11.8  0      +10.0  0         .      .           clock tree, global route
7     51d5309  detailed route       +12.1  0      +8.9   0         1,959  .           first detailed route
8     67cc582  GDS                  +9.3   0      +9.0   0         0      .           first full pass: abstract
9     none     GDS                  −1.9   −3.7   +8.4   0         0      .           first full pass: gates cloned
10    3d771d0  GDS                  +10.4  0      +7.6   0         0      .           first full pass: setup margin
11    8b7284b  sign-off             +22.5  0      +5.8   0         0      22,165      first full pass: supply grid
12    none     GDS                  +14.2  0      +6.4   0         0      .           closure: window, hold, scan
13    07e7fa4  sign-off             +23.2  0      +9.0   0         0      21,578      closure: window, hold, scan
14    8e389e1  sign-off, release    +23.2  0      +9.0   0         0      21,578      release 1.0
15    88f4e35  GDS, power           +14.2  0      +10.0  .         .      .           power: accesses (global route)
16    d0f129d  GDS, power           +14.1  0      +10.1  2         0      .           power: stage gates (global route)
17    3e103f4  GDS, power           +18.3  0      +9.4   4         0      .           power: clock tree cells
18    5c2f667  sign-off             +22.1  0      +8.4   .         0      21,772      power: release 1.1 sign-off
19    7896271  sign-off, release    +22.1  0      +8.4   .         0      21,772      release 1.1
20    5c2f667  power, window        .      .      .      .         .      .           power: streaming window, 1.1
21    8e389e1  power, window        .      .      .      .         .      .           power: streaming window, 1.0
22    9ad232b  sign-off             +22.1  0      +8.4   .         0      21,772      power: release 1.1.1 sign-off
23    3b393ac  sign-off, release    +22.1  0      +8.4   .         0      21,772      release 1.1.1
24    8b30154  ECO, sign-off parts  +22.1  0      +8.4   .         0      .           eco: trial, names unescaped
25    cac22c1  ECO, sign-off parts  .      .      .      .         .      .           eco: names escaped
26    ed96d0f  sign-off, both       +22.1  0      +8.4   .         0      21,790      eco: record run
27    f4ebe08  sign-off, release    +22.1  0      +8.4   .         0      21,790      release 1.2
28    f4ebe08  ECO, rebuilt         .      .      .      .         .      .           release 1.3: baseline
29    none     GDS                  .      .      .      .         .      .           release 1.3: spares, scan order
30    none     global route         .      .      −44.4  .         .      .           release 1.3: copies re-hung
31    none     GDS, power           .      .      .      .         .      .           release 1.3: shared tiles
32    none     clock tree           .      .      .      .         .      .           release 1.3: tile buffers after
33    none     GDS                  .      .      .      .         .      .           release 1.3: copies together
34    none     clock tree           .      .      .      .         .      .           release 1.3: tile buffers before
35    none     GDS                  .      .      .      .         .      .           release 1.3: review's spare set
36    none     GDS                  .      .      .      .         .      .           release 1.3: SRAM taps
37    none     GDS                  .      .      .      .         .      .           release 1.3: scan parents
38    none     clock tree           .      .      .      .         .      .           release 1.3: clusters of 32
39    none     clock tree           .      .      .      .         .      .           release 1.3: clusters of 24
40    none     clock tree           .      .      .      .         .      .           release 1.3: ICGx4 copies
41    none     GDS                  +9.7   0      +9.1   0         0      .           release 1.3: layout of 766ef5d
42    2be0ab8  sign-off, stopped    .      .      .      .         .      .           release 1.3: run 41 signed off
43    5b38e4d  GDS                  +20.4  0      +8.8   0         0      .           release 1.3: clock port buffer
44    27b0058  sign-off             +26.5  0      +7.3   0         0      21,842      release 1.3: record run
45    c0a46bb  sign-off, views      +26.5  0      +7.3   0         0      21,842      release 1.3: release run
46    6867833  GDS, equiv, power    .      .      .      .         .      .           release 1.3.1: spare flops
47    c008fe5  views, check         .      .      .      .         .      .           release 1.3.1: check on run 45
48    none     GDS, power           .      .      .      .         .      .           release 1.3.1: direct copies
49    none     GDS                  .      .      .      .         .      .           release 1.3.1: leaf slew aim
50    none     GDS                  .      .      .      .         .      .           release 1.3.1: gate trees kept
51    none     GDS                  .      .      .      .         .      .           release 1.3.1: gate trees first
52    none     GDS, power           .      .      .      .         .      .           release 1.3.1: every gate split
53    none     GDS, power           .      .      .      .         .      .           release 1.3.1: tiles of 48 um
54    none     clock tree, stopped  .      .      .      .         .      .           release 1.3.1: span of 24 um
55    none     GDS, power           .      .      .      .         .      .           release 1.3.1: direct, 48 um
56    none     clock tree, failed   .      .      .      .         .      .           release 1.3.1: span of 40 um
57    none     GDS                  .      .      .      .         .      .           release 1.3.1: span of 60 um
58    3fa7cbd  GDS                  .      .      .      .         .      .           release 1.3.1: SRAM tap rounds
59    3fa7cbd  sign-off             +17.8  0      +9.0   0         0      21,670      release 1.3.1: record run
60    3b333a8  sign-off, release    +17.8  0      +9.0   0         0      21,670      release 1.3.1
61    f6ce64c  ECO, sign-off parts  +11.8  0      +8.8   .         0      21,670      release 1.4: ECO stage, trial
62    2ebadf3  bench, faults        .      .      .      .         .      .           release 1.4: patched copy
63    2ebadf3  CI, failed           .      .      .      .         .      .           release 1.4: CI rehearsal
64    2ebadf3  sign-off             +11.8  0      +8.8   0         0      21,670      release 1.4: record run
65    bfa6b2f  sign-off, release    +11.8  0      +8.8   0         0      21,670      release 1.4
66    bfa6b2f  CI                   .      .      .      .         .      .           release 1.4: CI rehearsal
67    ff00861  GDS, timing          +19.4  0      −222   0         0      .           release 1.5: scan_en untimed before
68    5409c39  GDS, clock report    +14.5  0      +9.8   0         0      .           release 1.5: scan_en chain
69    6b8db75  sign-off, stopped    +12.8  0      +8.9   0         0      .           release 1.5: trunk buffers
70    c3b911a  sign-off             +21.9  0      +8.7   0         0      21,920      release 1.5: record run
71    c3b911a  CI                   .      .      .      .         .      .           release 1.5: CI rehearsal
72    a02926f  sign-off, release    +21.9  0      +8.7   0         0      21,920      release 1.5
====  =======  ===================  =====  =====  =====  ========  =====  ==========  ===============================

The records are ``first_synthesis.rst`` (runs 1 and 2), ``first_placement.rst`` (runs 3 to 5),
``clock_tree_global_route.rst`` (run 6, whose hold figure is the worse of SS and FF), ``first_detailed_route.rst``
(run 7), ``first_full_pass.rst`` (runs 8 to 11), ``closure.rst`` (runs 12 and 13), ``release_1_3.rst`` (runs 28 to
44, release 1.3's baseline, its attempts on hold buffers, spares and power, and its record run; slacks of runs 41 and
43 are the flow's own after detailed route, run 43's from the CI rehearsal of 27b0058, which rebuilt the same layout), ``release_1_3_1.rst`` (runs 46 to 59, release 1.3.1's spare flops, the hand-off check's comparison with sign-off,
the attempts on clock power and the record run; runs 46 to 58 ran in scratch build folders), ``release_1_4.rst`` (runs 61 to 66, release 1.4's ECO on the spare cells: taps, spares, the trial stage, the patched copy's bench and faults, the CI rehearsal and the record run), ``release_1_5.rst`` (runs 67 to 71, release 1.5: the bridge's reset repairs and their tests, ``scan_en`` timed in shift mode with its delay chain, the port and root clock buffers, the record run and the CI rehearsal; the slacks of runs 67 and 68 are the flow's own after global route, run 67's hold the shift mode's at SS from sign-off's timing groups, rounded to a whole ps, and run 69's the flow's after detailed route), ``release.rst`` (runs 14, 19, 23, 27, 45, 60, 65 and 72, the release
runs of releases 1.0, 1.1, 1.1.1, 1.2, 1.3, 1.3.1, 1.4 and 1.5, each from a clean checkout) and ``power.rst`` (runs 15 to 17, the power recovery of
release 1.1, judged by sign-off's power check alone, and run 18, its whole sign-off on the frozen outline; runs 20 to
22, power and drop on the workload's streaming window). Runs 20 and 21 are sign-off's power and drop checks alone on
the window, run 20 on release 1.1's layout and run 21 on release 1.0's, rebuilt from a copy of commit 8e389e1 patched
with the window alone (``release_1.0_window.patch``), which is a measurement and not a sign-off of release 1.0. Overflow in runs 16 and 17 is the tracks left over on gcell
edges after global route, none of them short of tracks, and the hold figure is at FF. The figures of runs 8 to 10 and
12 come from the flow's own report after extraction. Those of runs 11 and 13 come from a whole sign-off run, whose
setup and hold are the worst over both modes and every corner, and whose area is the standard cells' area without
fill and taps. Run 13 is the layout of commit 07e7fa4, rebuilt from an empty build folder by ``make signoff`` at
commit 32e3199, which changed nothing that the layout reads.

``eco.rst`` holds runs 24 to 26, release 1.2's ECO: run 24 the trial ECO with sign-off's frozen, slack, clocks and
electrical checks and then the layout checks, run 25 the frozen, parasitics and goals checks after the fix, and run 26
the record run of both configurations. The hold figures of runs 24 and 26 are at FF.

``signoff.csv`` holds the main figures of sign-off: the rows named ``pfe`` from run 70's whole sign-off (commit
c3b911a, release 1.5; release 1.3.1's, from run 59, are in the history of the repository), and those named ``pfe_eco``
from run 64's (commit 2ebadf3, release 1.4's ECO), each written by ``make signoff SIGNOFF_ARGS=--record``, with power on
the streaming window. Release 1.2's ``pfe_eco`` rows (run 26) are in the history of the repository. The ``pfe`` rows of release 1.1.1
(run 22, commit 9ad232b) are in the history of the repository. The file is written by ``signoff run --record`` and not edited, and later whole runs
are compared with it. The files of runs 11, 13 and 18 are in the history of the repository.

Runs 4 and 5 are the CI target (``make test``) on a clean clone of the commit named.
