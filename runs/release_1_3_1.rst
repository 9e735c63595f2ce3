Release 1.3.1: spare flops on the ungated clock, timing models, clock power
===========================================================================

Release 1.3.1 brings release 1.3's base layers to sign-off. Its function, its RTL, model, benches, cases, constraints
and limits are release 1.3's and release 1.2's. The runs below are numbered on from run 45. Every layout run ran at
the flow's 8 threads in a scratch build seeded with the placement of run 46, except where a run says otherwise. Hold
buffers are counted by ``make hold-buffers`` at FF on the final layout, the window and skew by ``make final-clock`` at
SS, the loops by ``make loops``, the clock network's power by ``make clock-power`` (the timer's default activity at
TT, which takes every gated clock as running, for comparing layouts only), and power on the streaming window by
``signoff run signoff/pfe.toml --only power`` with a folder of its own, the measure that the goal is set on. Clock pin
slew at TT was read from the final database and its parasitics by a scratch timing script, since sign-off's clock
slew check (60 ps at TT on ASAP7) runs only in a whole sign-off run.

Spare flops
-----------

Release 1.3's spare flops ran on their group's clock gate, whose enable was the first flop's QN, and sign-off's
equivalence check left the next state of 13 of them undecided (run 44). The structure made it so: a spare flop loaded
its tied D only while the gate was open and otherwise kept its own value, so its next state depended on a start state
that nothing sets.

=====  ========  ====================================================================================================
Run    Commit    Change, and what it gave
=====  ========  ====================================================================================================
46     6867833   spare flops' clock pins on ``clk`` itself before the tree, the group gate a plain spare with every
                 input tied and its output open: floorplan check passes with the new spare rule (44 groups, 1,232
                 cells); ``signoff run --only equiv`` passes 6 of 6 items, every register decided (78 s); final
                 equivalence passes; ``make spares-strip-broken`` refuses the copy whose register takes a spare tie.
                 Hold buffers 8,515 (scan 648, units 3,489, SRAM inputs 3,169, ports 1,209); window 296.5 to 373.5 ps,
                 late skew 30.7 ps on the flops; loops +59.7 and +85.8 ps; clock pin slew at TT at most 28.4 ps;
                 99.86 mW on the streaming window
=====  ========  ====================================================================================================

The spares draw 0.155 mW in their flops on the window (the flops' internal power at the clock pin), against 0.027 mW
for the spares in run 44, where the 44 group gates stood closed; the plan derived about 0.06 mW more than release 1.3
for the spares' clock pins and wires. The layout of run 46 differs from run 44's in its tree as a whole, since 88
more sinks hang on it, so the rest of the rise from 99.19 to 99.86 mW is the tree's.

Timing models
-------------

Release 1.3's release run (run 45) failed one item of the hand-off check: against sign-off at SS, 216 output checks
lay 16.9 to 22.3 ps below sign-off's slack, in setup and in hold. ``force_data[22]`` at SS, side by side (ps):

================================  ==================  ==================  ==================
Term                              Sign-off            Router, flat        Model (check)
================================  ==================  ==================  ==================
port, clk_delay, clk_port         7.9, 20.6, 27.5     7.9, 20.6, 27.4     in the arc
launch latency at the flop        357.9               356.9               in the arc
clock to output, wire, buffers    180.5               185.7               in the arc
setup arrival at the port         538.4               542.6               543.0
output delay counted from         held[15] of         species_words[72]   the port's edge,
                                  g_fs_delay[21]                          less 335.3
reference latency, setup          late, 359.9         early, 309.1        midway, 335.3
uncertainty and credit, setup     21, none            21, +6.8            21, +6.8 (router's)
setup slack                       129.4               81.2                107.1 (-22.3)
hold arrival at the port          467.7               471.4               472.0
reference latency, hold           early, 310.7        late, 359.6         midway, 335.3
uncertainty and credit, hold      10, none            10, +6.8            10, +6.8 (router's)
hold slack                        117.1               78.6                103.5 (-13.6)
================================  ==================  ==================  ==================

Sign-off's figures come from its timing table; the terms in its column are from the router's timer run on sign-off's
own DEF and parasitics of run 45 with the committed constraints (its reference register's early and late arrival,
310.7 and 359.9 ps, midway 335.3 ps as sign-off's table gives), and they reproduce sign-off's setup slack to 0.03 ps
and its hold slack exactly: sign-off counts an output budget from its reference register's arrival as a launch, the
late one for setup and the early one for hold, and gives no credit for a clock path that the register shares with the
launching flop. The router's timer counts the same budget as a capture clock, early for setup and late for hold, and
credits the shared path. The check moved every budget by sign-off's midway latency, widened only by the derates at
inputs, and added the router's credit at outputs, so both setup and hold came out low by about half the early to late
spread, 25 ps, less the credit. Derates and uncertainty were the same in all three.

=====  ========  ====================================================================================================
Run    Commit    Change, and what it gave
=====  ========  ====================================================================================================
47     c008fe5   the check moves each budget by sign-off's midway latency plus half the spread that the router's
                 flat run gives for its own reference register (late, for setup) or less it (early, for hold), and
                 adds no credit. On run 45's views and sign-off folder: within 5.9 ps of sign-off at SS (at
                 ``scan_in[2]`` setup) and 3.8 ps at FF, within 1.7 ps of the router's flat run as before; on run 45's
                 damaged copy with a setup table 40 ps larger, the sign-off comparison fails at ``force_ready``
                 (-40.4 ps), which ``make handoff-check-broken`` now requires
=====  ========  ====================================================================================================

Clock power
-----------

Release 1.3's record run drew 99.19 mW on the streaming window against release 1.2's 97.3; run 46, with the spare
flops on the ungated clock, drew 99.86 mW. Its power report by cell (``signoff run --only power``, instances.tsv),
the clock network's part in mW:

===============================  =======  ========  ========================================================
Cells                            Count    Power     Note
===============================  =======  ========  ========================================================
tree buffers above the gates     799      9.47      the tree on ``clk`` from the port buffer to the gates
                                                    and the ungated flops
tree buffers below gate copies   1,643    4.87      every copy of ``ICGx1`` drives its 32 flops or fewer
                                                    through one or more buffers that the tree builder adds
gate copies                      1,243    1.64      ``ICGx1``, a clock pin each clocked every cycle
tree buffers below other gates   786      0.003     the 136 fraction-table gates, whose flops load tables
port buffer, chain, SRAM taps    76       0.42
flops                            28,484   24.41     21.92 of it internal, at the clock pin for the most part
spare flops                      88       0.155
===============================  =======  ========  ========================================================

Each gate copy thus costs about 5.2 uW on the window, its clock pin and the buffer below it, and a hold buffer about
0.12 uW (8,515 hold buffers, 1.05 mW). Three causes were read from it, and each became an attempt:

* Attempt 1, copies that drive their flops: the buffers below the copies draw 4.87 mW, and an ``ICGx5`` has the
  clock pin capacitance of an ``ICGx1`` (2.13 fF at SS) with the drive for 32 flops. The copies became ``ICGx5``
  and the tree was built on the clock ports' nets alone (``clock_tree_synthesis -clk_nets``; the router's tree
  builder has no ``-skip_nets``, and the first try of run 48 stopped on that option).
* Attempt 2, fewer copies: a copy costs as much as about 44 hold buffers, and release 1.3's 24 um tiles bought about
  three hold buffers on the units' register paths for each copy that they added (runs 29 and 31 of release 1.3), so
  the tiles were made 48 um, which quarters the tiles that a gate's flops span.
* Attempt 3, a slower slew aim at the leaves: the tree builder's leaves aimed at 36.2 ps at the registers
  (LPN-0154), while sign-off allows 60 ps at TT; the aim was raised to 70 ps (``-max_slew 70``) for fewer and
  smaller leaf buffers.

=====  ========  ====================================================================================================
Run    Commit    Change, and what it gave
=====  ========  ====================================================================================================
48     none      attempt 1: 1,243 ``ICGx5`` copies and the 136 fraction-table gates as ``ICGx5``, no tree below any
                 gate: 952 tree buffers; 98.90 mW on the window; clock pin slew up to 120.9 ps at TT (3,823 pins
                 over 60 ps), all behind fraction-table gates, whose 32 flops lie up to 80 um apart; 373 sinks late
                 above 380 ps. Not taken
49     none      attempt 3, ``-max_slew 70``: the tree alone 389 to 414 ps late at placement, every sink late above
                 380 ps at the end, 10,078 hold buffers. Not taken
50     none      attempt 1 with trees kept below the fraction-table gates, in one tree run: the tree on the ports did
                 not count the time behind those gates, and their 4,365 flops came 100 ps late (skew 163.9 ps). Not
                 taken
51     none      the same with the gates' trees built first and the tree on the ports after them: skew 36.0 ps, but
                 2,085 sinks late above 380 ps (to 390.4 ps), all behind fraction-table gates. Not taken
52     none      attempt 1 with every gate of flops split in 24 um tiles: 1,713 copies; 7,625 hold buffers, but 3
                 flops early at 294.1 ps, and 100.83 mW on the window, since the fraction-table gates' 470 new copies
                 each take a clock edge every cycle. Not taken
53     none      attempt 2, tiles of 48 um: 851 copies; 98.99 mW on the window; one register file's clock pin late at
                 387.4 ps, its gate hung on the only tap above most of its launching flops. Not taken as it stood
54     none      attempt 1 with tiles of 48 um and groups halved above 24 um of span: 2,504 copies at the tree;
                 stopped there
55     none      attempts 1 and 2 together, every gate split in 48 um tiles: 1,185 copies, 1,005 tree buffers,
                 98.60 mW on the window, the window met; clock pin slew up to 68.1 ps at TT (449 pins over 60 ps,
                 behind fraction-table copies). Not taken
56     none      the same with groups halved above 40 um of span: 1,571 copies; the tree stage stopped on ODB-0370 (a
                 kept port buffer). Not run further
57     none      the same with groups halved above 60 um: 1,238 copies; clock pin slew up to 66.6 ps at TT, skew
                 60.8 ps and 67 sinks late above 380 ps. Not taken
58     3fa7cbd   attempt 2 with a second round of the SRAM tap search where every favoured tap leaves the macro late:
                 that register file at 336.1 ps, the window met; the layout of release 1.3.1
=====  ========  ====================================================================================================

Figures of the layouts that reached the final database (hold buffers by class at FF, the clock network by the timer's
default activity, the window and skew at SS, clock pin slew at TT):

=====================  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Figure                 46        48        49        50        51        52        53        55        57        58
=====================  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
scan                   648       535       795       647       567       545       548       401       518       550
units                  3,489     4,027     4,754     3,602     2,983     2,908     3,582     3,920     3,951     3,563
SRAM inputs            3,169     2,864     3,386     2,899     3,225     2,875     3,417     2,813     3,266     3,285
ports                  1,209     1,246     1,143     1,439     1,216     1,297     1,290     1,226     1,222     1,290
all                    8,515     8,672     10,078    8,587     7,991     7,625     8,837     8,360     8,957     8,688
window power mW        99.86     98.90     99.26     .         .         100.83    98.99     98.60     .         99.08
clock network mW       27.57     23.65     26.77     24.44     25.32     26.19     25.03     22.75     24.39     25.02
tree buffers           3,240     952       3,168     1,951     2,302     1,288     2,509     1,005     1,399     2,509
gates and copies       1,445     1,445     1,445     1,445     1,445     1,779     1,053     1,251     1,304     1,053
early, late ps         296.5/    307.0/    350.5/    304.9/    308.1/    294.1/    302.9/    300.5/    303.9/    303.3/
                       373.5     387.1     441.2     514.4     390.4     374.7     387.4     375.7     409.0     375.4
late skew, flops ps    30.7      34.2      36.4      163.9     36.0      37.0      20.8      29.1      32.8      20.2
slew at TT ps          28.4      120.9     38.6      51.0      50.0      51.4      34.3      68.1      66.6      35.0
home loop ps           +59.7     +58.8     +43.9     +66.3     +44.5     +50.5     +45.6     +50.0     +59.6     +51.4
neighbor loop ps       +85.8     +89.0     +57.7     +88.4     +100.2    +60.8     +61.2     +76.3     +78.4     +68.1
=====================  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========

Window power was measured for the attempts' layouts that decided something, run 58's by the record run (run 59) on the
same layout; a dot is a layout whose window or skew had already failed. Tree buffers count the tree builder's cells (named ``clkbuf``), the 512 to 786 below the fraction-table gates
among them, and gates and copies count every ``ICG`` cell, the 44 spare gates and 22 SRAM gates among them. The
clock network's power by the timer's default activity takes every gated clock as running, and so overstates the
copies of rarely opened gates: run 52 reads lower than run 46 there and 1 mW higher on the window. Clock pin slew at
TT was read by a scratch timing script on each final database and its parasitics (not a project check); sign-off's
clock slew check of the record run is the figure that counts.

Attempt 1 saved about 1 mW on the window (run 48, 98.90 mW) by taking out the buffers below the copies, but an
``ICGx5`` cannot drive the fraction-table gates' spread flops within 60 ps at TT, and keeping trees below those gates
made their flops late, while splitting them too added 470 copies of gates that are almost never open, each clocked
every cycle (run 52, 100.83 mW). Attempt 2 saved 0.9 mW (run 53, 98.99 mW) and, with the SRAM tap search's second
round, met every limit (run 58). Attempt 3 saved 0.6 mW (run 49, 99.26 mW) but built a tree too late for the window
by 61 ps. Attempts 1 and 2 together gave the lowest figure, 98.60 mW (run 55), with 449 clock pins over 60 ps at TT.
The copies' clock pins and the tree above them stay the cause of the rest: the tree above the gates draws about
9.5 mW and the flops' clock pins most of the flops' 24.4 mW, which no attempt changed.

Goals
-----

The release's goals on run 58, the released layout, whose figures the record run (run 59) gave again:

===================================  ==============  ========  ==========================================================
Goal                                 Bound           Run 58    State
===================================  ==============  ========  ==========================================================
power on the streaming window        97.3 mW         99.08 mW  missed by 1.78 mW; best attempt 98.60 mW (run 55), which
                                                               broke the clock slew limit; cause above
hold buffers, scan                   752             550       met
hold buffers, units                  3,592           3,563     met
hold buffers, SRAM inputs            3,010           3,285     missed
hold buffers, ports                  1,184           1,290     missed
hold buffers in all                  8,433           8,688     missed (release 1.3: 8,538)
hold buffers on the units' paths     2,546           3,563     missed; run 52 reached 2,908
===================================  ==============  ========  ==========================================================

Record run
----------

Run 59 is ``make signoff SIGNOFF_ARGS=--record`` at commit 3fa7cbd from an empty build folder, on this machine (15
cores, the router at 8 threads, a CI rehearsal of the same commit beside it), in 55 minutes. Its ``6_final.def`` has
sha256 a540c3a7af596ab2..., run 58's byte for byte.

::

    PASS  equiv        6 of 6 items passed, 403 s
            registers: 28557 of 28557 registers' next states proved equal to the synthesised netlist
    PASS  faults       8 of 8 items passed, 319 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS hold slack at every macro input pin at least 15 ps
    PASS every cell attributed and the table within 0.1 mW of sign-off's figures, 231 clock gates in build/power/gates.txt
    sign-off and scripts: 0 failed

Figures: setup +17.8 ps at SS (func), hold +26.6 ps SS, +15.4 ps TT, +9.0 ps FF (the worst, a scan link from spare
flop ``spare_c7_r3_b_flop_1`` at FF), SRAM pin hold +66.5 ps SS and +26.2 ps FF, clock pin slew 34.1 ps at TT, port
skew 7.5 ps at SS, 99.08 mW on the streaming window (internal 53.30, switching 19.35, leakage 2.42; clock 15.84,
sequential 24.48, combinational 14.42, macros 44.33), drop 1.58% VDD and 1.53% VSS, DRC and LVS pass (the deck on 103
of 512 windows), coverage 100% of lines and 98.4% of branches, mutants 30 of 30 and 20 of 20, the eight LAST faults
caught. The project's scripts beside it: window 303.3 to 375.4 ps at SS, late skew 29.4 ps (flops 20.2), loops +51.4
and +68.1 ps, SLVT 17.2% of placed cells, pair_cycles 32,768 and region_cycles 33,337 on the routed netlist, 8,688
hold buffers, every chain flushed, the floorplan check and its copy without a spare group, the final equivalence and
the spare strip's refusal, the reset and accumulator benches and their broken copies, the power unit table (spare
cells 0.157 mW, clock tree 14.61 mW).

A CI rehearsal of 3fa7cbd (``.ci/run`` on a clean clone with an empty ``HOME``) passed 21 of 21 steps in 29.2
minutes, beside the record run.
