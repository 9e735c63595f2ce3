Release 1.3: LAST in the sources, spare cells, hold buffers
===========================================================

Release 1.3 is a base-layer release. It takes the LAST flag of release 1.2 into the sources, carries spare cells for
the next metal-only change, and recovers hold buffers that clock skew called for. Its function is release 1.2's.
The runs below are numbered on from run 27. Runs 32, 34, 38 and 39 ran in a scratch build at 4 threads, every other
run at the flow's 8 threads, and runs 30, 32, 34 and 38 to 40 were judged after the clock tree or global route. Hold buffers are counted by ``make
hold-buffers`` at FF on the final layout, clock power by ``make clock-power`` (the timer's default activity at TT,
for comparing layouts, not the workload's power), the window and skew by ``make final-clock`` at SS, and the loops by
``make loops``.

Baseline and release 1.2
------------------------

Run 28 rebuilt release 1.2 from a clean checkout of f4ebe08 with an empty build folder: ``make eco`` (9.3 minutes)
gave release 1.1.1's ``6_final.def`` with run 22's sha256 (1212637f...) and the ECO's ``6_final.def`` with run 26's
(7842dea5...), both byte for byte. ``make hold-buffers`` on release 1.1.1's layout then gave the baseline, which the
ECO left unchanged:

=========================  ======  ===========================================================================
Class                      Count   Notes
=========================  ======  ===========================================================================
scan                       1,803   1,791 on the 2,676 links between leaf nets (13.5 ps mean skew)
register paths in units    5,525   lanes 2,733 and 2,657 (15.2 and 15.4 ps mean skew); every endpoint meets
                                   hold at zero skew
SRAM inputs                3,569   457 of 828 endpoints meet hold at zero skew
ports                      1,310   input 1,106, output 204
all                        12,207  963 um2
=========================  ======  ===========================================================================

Cause
-----

The skew in the report is the capture clock's arrival, less the reconvergence credit, minus the launch clock's. At
FF both clock paths carry the 5% derates, and only the part above the last cell that they share is credited back.
On one leaf net that leaves a few tenths of a ps. For the lanes, a sample of 569 buffered endpoints of run 28 had a
physical skew of 0.5 ps on average, but their launch and capture clock paths shared only the top two to five of
eight cells: the copies of consecutive stages' gates, a median 4.5 um apart (nine in ten within 12 um), hung on
different branches of the tree, and 10% of the 100 to 150 ps below the branch point is the 15 ps that the report
shows. The scan links between leaf nets and the SRAM inputs follow the same rule.

Attempts
--------

=====  ========  ====================================================================================================
Run    Commit    Change, and what it gave
=====  ========  ====================================================================================================
29     none      spares (first set: 19 cells a group) and the scan chains stitched along the tree: scan 1,803 to 574;
                 the final equivalence ended with exit 2 (the spares had no partner) until the spares were taken out
                 of the layout's copy; the window failed (8 sinks at 381.7 to 382.0 ps late, old port chain)
30     none      copies within 10 um hung on one leaf net after the tree was built: 15,026 hold buffers after the
                 tree, hold -44.4 ps at FF after repair, since the moved copies broke the tree's balance; stopped
31     none      gate copies split within 24 um tiles that all gates share: units 5,230 to 3,273; window failed
                 (4,132 sinks early below 295 ps: the tree alone reached 351.9 ps late, and the old chain found no
                 buffer that kept it under 375 ps); 99.5 mW on the streaming window (``signoff run --only power``)
32     none      a buffer per tile on the parent net of the tile's leaf buffers, after the tree: flops spread from
                 271.6 to 398.5 ps; stopped
33     none      copies of one tile placed together at its centre, and the port chain searched over sizes: no gain
                 on run 31 (units 3,375); the buffered lane pairs' copies stood a median 1.4 um apart yet parted two
                 to five levels below the root; 600 more buffers below the copies
34     none      a fixed buffer per tile before the tree: 6,752 hold buffers after the tree (run 33: 7,075), but
                 4,210 tree buffers and depth 8 to 11; not taken
35     none      the spare set of the review (28 cells a group): the tree builder made 4,044 buffers (run 33: 2,830);
                 the window failed (39 sinks early at 294.2 ps)
36     none      SRAM gates hung on taps above most of their launching flops, chain targets 297 and 367 ps, skew bound
                 15 ps: SRAM inputs 3,442 (run 35) to 3,222, all 8,530
37     none      parents ordered by arrival under each grandparent on the scan chains: no gain (scan 778); reverted
38-39  none      tree clusters of 32 sinks within 30 um and of 24 within 20 um: the tree alone 350 to 373 ps late,
                 and 4,898 buffers; not taken
40     none      gate copies as ICGx4: the tree builder still built trees below them, 5,023 buffers; stopped
41     none      copies back at their own groups' centres, with everything else of run 36: the layout of 766ef5d,
                 7,816 hold buffers
42     2be0ab8   ``make signoff SIGNOFF_ARGS=--record`` on run 41's layout (DEF equal to run 41's byte for byte):
                 stopped after 17 sign-off checks had passed (lock to rtl), since the CI rehearsal of c6ea88d failed
                 the hand-off check on the same layout: the timing models differed from the router's flat run by up
                 to 6.1 ps at 542 of 712 port checks (limit 3 ps). The port chain of run 41 had no buffer, so the
                 clock port drove the wire to the tree's root, and the specification's driver at the port put 30 ps
                 into every arrival at SS, which the models, written without it, leave out
43     5b38e4d   a BUFx12 fixed beside the clock port before the tree: the hand-off check's port timing within 1.7
                 ps of the router's flat run; the tree came out otherwise, with 8,538 hold buffers
=====  ========  ====================================================================================================

Figures of the runs that reached the final layout, in the order of their changes:

=====================  =========  =========  =========  =========  =========  =========  =========  =========  =========
Figure                 28         29         31         33         35         36         37         41         43
=====================  =========  =========  =========  =========  =========  =========  =========  =========  =========
scan                   1,803      574        590        648        762        764        778        648        752
units                  5,525      5,230      3,273      3,375      3,269      3,241      3,184      2,867      3,592
lanes' mean skew ps    15.2/15.4  14.7/14.5  14.6/13.1  14.6/13.9  14.3/13.7  14.2/13.5  14.3/13.6  14.5/14.6  13.6/14.4
SRAM inputs            3,569      3,130      3,654      3,499      3,442      3,222      3,280      2,999      3,010
ports                  1,310      1,192      1,158      1,251      1,274      1,303      1,265      1,302      1,184
all                    12,207     10,126     8,675      8,773      8,747      8,530      8,507      7,816      8,538
clock power mW         25.4       .          26.4       25.9       32.0       32.0       31.8       25.2       25.6
tree buffers           2,446      .          2,428      2,846      4,060      4,060      4,060      2,427      2,542
window early, late ps  300.6/367  310.9/382  284.8/356  297.0/373  294.2/364  299.0/373  297.9/372  300.4/375  298.3/371
late skew, flops ps    22.3       24.1       25.0       22.7       24.4       28.3       28.2       25.8       25.8
home loop ps           +42.0      +46.2      +53.6      +55.6      +46.5      +45.6      +64.5      +44.9      +40.1
neighbor loop ps       +78.9      +82.3      +99.6      +75.8      +73.4      +91.9      +78.3      +81.4      +80.0
=====================  =========  =========  =========  =========  =========  =========  =========  =========  =========

Clock power and tree buffers were not taken for run 29, whose layout was overwritten before the script existed. The
lanes' mean skew is over the endpoints that still have hold buffers, so it stays near 15 ps while their number falls.
Tree buffers count the tree builder's cells (named ``clkbuf``).

Goals
-----

The release's goals, on run 43, the released layout, which the record run (run 44) rebuilt with the same figures, and
on run 41, the best that the attempts reached:

===================================  ============  ========  ========  =====================================================
Goal                                 Bound         Run 43    Run 41    State
===================================  ============  ========  ========  =====================================================
hold buffers in all                  8,433         8,538     7,816     missed on the released layout by 105; run 41 met it
                                                                       but failed the hand-off check (run 42)
register paths in the units          2,546         3,592     2,867     missed: the remaining paths' copies hang on
                                                                       branches that part high in the tree
scan                                 1,272         752       648       met
no class above release 1.1.1         each class    below     below     met (run 43's ports 1,184 against 1,310)
streaming-window power               97.3 mW       99.2 mW   .         missed by the clock network (Record run); run 31,
                                                                       with the shared tiles alone, gave 99.5 mW
===================================  ============  ========  ========  =====================================================

The tree builder's result moves with every change of placement or of its sinks: runs 41 and 43 differ only by the
port buffer, yet their lane classes differ by 725 buffers. No setting was swept to pick a lucky tree.

Three well-founded changes reached the lanes: the shared tiles (run 31), copies placed together (run 33) and a
buffer per tile before the tree (run 34), with two more after the tree (runs 30 and 32). Only the shared tiles
helped by much. The tree builder partitions the sinks of the whole clock by place and keeps no group of sinks
together, so pairs of copies that stand side by side still part two to five levels below the root. A tree built by
the flow for the gated branches would be the next step.

Spares
------

44 groups on the grid of 8 columns by 4 rows: 8 in the drain's two grid cells (c7_r1, c7_r2), 4 more in the east
column (c7_r0, c7_r3), 8 at the control logic (c0_r1, c1_r2, c3_r1, c4_r3) and 24 elsewhere, each of 28 cells (1
TIEHI, 6 TIELO, 2 SDFHx1, 1 ICGx1, 2 NAND2, 2 NOR2, AND2, OR2, NAND3, NOR3, AO21, AO22, OA22, AOI22, OAI22, 2 INVx2,
BUFx4, 2 BUFx2): 1,232 cells and 139.2 um2, 0.68% of the placed cells' area. The synthesized netlist fills 62.1% of
the frozen core, and 62.4% with the spares (floorplan check, run 41). The 88 spare flops are on chains 0 to 14, which
hold 1,898 or 1,899 flops each. ``make layout-check-spares-broken`` failed the copy without group c3_r2_a as it must
("grid cell c3_r2 holds no spare group").

In run 31's power report the spares drew 0.025 mW together (spare gates' clock pins and leakage), the clock gates
1.75 mW, the tree's buffers 14.5 mW and the hold buffers 1.0 mW.

Record run
----------

Run 44 is ``make signoff SIGNOFF_ARGS=--record`` at commit 27b0058 from an empty build folder, on this machine (15
cores, the router at 8 threads), in 83 minutes: synthesis and the layout 6 minutes, the workload run on the routed
netlist 1,860 s, and sign-off 43 minutes with the eight LAST faults. The layout inputs are those of run 43 (commit
5b38e4d), and the layout came out with run 43's figures: 8,538 hold buffers (scan 752, units 3,592, SRAM inputs 3,010,
ports 1,184), the window at 298.3 ps early and 371.1 ps late, late skew 25.8 ps on the flops, loops +40.1 and +80.0 ps.
Its ``6_final.def`` has sha256 109fb3ae...; run 43's sum was not kept, so the two are not compared byte for byte. The
CI rehearsal of the same commit, beside it, rebuilt the same DEF byte for byte.

::

    PASS  faults       8 of 8 items passed, 202 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pfe (not signed off): 28 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, levels, record
    ERROR equiv        5 of 6 items passed, 434 s
            error registers: 13 of 28558 registers' next states are undecided: spare_c1_r2_a_flop_1, spare_c1_r2_b_flop_1, spare_c3_r2_a_flop_1, spare_c4_r0_a_flop_1, spare_c4_r1_a_flop_1 and 8 more
    PASS hold slack at every macro input pin at least 15 ps
    power_units: cannot tell the outputs of AND2x2_ASAP7_75t_L
    sign-off and scripts: 2 failed

Every other check of sign-off passed, and every project script beside it but one: ``make power-units`` stopped on the
first spare gate, whose open output the netlist leaves out. The script now puts the spares in a unit of their own
(commit 47d2ec8), and on run 44's power report it gives the table below.

Sign-off's equivalence check proved the outputs, the clocks, resets and macro inputs, and the next state of 28,545 of
the 28,558 registers that it counts, every register of synthesis among them, and left the next state of 13 spare flops
undecided. Run alone at a patience of 10 instead of 3, it left the same 13. A spare flop has no partner in synthesis.
Twelve of the 13 are a group's second flop whose scan input is its group's first flop's output, the gate enable, and
the 13th takes its scan input from logic through two repair inverters; three groups whose chains run like the twelve
were decided. With ``scan_en`` at 0 such a flop takes its tied D only while the group's gate is open and otherwise
keeps its own value, so its next state depends on a start state that nothing sets; an earlier version of this record
called it fixed by the cells, which it is not. Release 1.3.1 moves the spare flops onto the ungated clock (Release
1.3.1 record, Spare flops). The project's final equivalence, which takes the spares out first and proves the rest
equal to synthesis register by register, passed, and the spare strip refused the copy with a spare driving a real flop
(``make spares-strip-broken``). signoff/pending lists the item with the reason 'tool:', and the release run goes
without ``--release``.

Power on the streaming window, by unit (``make power-units``), against release 1.1.1's layout (run 22, power.rst):

=============================  ============  ============
Unit                           1.1.1 window  1.3 window
=============================  ============  ============
pair front (stages 1 to 7)     15.67         15.66
table interpolation            7.70          7.87
lane slot tags                 2.75          2.77
repulsion                      4.50          4.60
force                          7.13          7.47
home accumulator               1.60          1.61
neighbor accumulators          15.16         14.93
loader                         0.42          0.43
drain                          3.68          3.81
registers and APB bridge       0.90          0.90
issue sequencer                0.81          0.81
spare cells                    .             0.03
clock tree                     12.91         14.31
specification, 16 x 1.5 mW     24.00         24.00
total                          97.24         99.19
=============================  ============  ============

The clock network draws 16.1 mW against 13.9 in run 22: the tree's buffers 14.3 mW against 12.9, and the clock gates
1.8 mW against 1.0, spread over the units' clock columns. The gate copies that share 24 um tiles recovered 1,933 hold
buffers on the units' register paths, but they are about twice as many as release 1.1.1's copies, and each takes a
clock edge every cycle. The drain's 0.13 mW is LAST's bit in the FIFO and output stage. The spares draw 0.027 mW: the
clock pins of the 44 spare gates, whose enables stay low, the leakage of 1,232 cells and the tie cells.

