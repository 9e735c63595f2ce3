Power recovery
==============

Release 1.0 (run 13) signs off at 122.6 mW on the sustained workload at TT, averaged over the whole workload run.
The chip carries 48 engines, so the project's own goal for release 1.1 was 110 mW, 10% lower, with every target,
margin and test of release 1.0 kept. The figures below are sign-off's power check unless a row says otherwise, in mW
at TT on the workload's activity. Up to the section Streaming window they are averages over the whole workload run,
as sign-off took them until release 1.1, and they stand as they were measured. That section gives both releases on
the streaming window, which sign-off has taken since release 1.1.1, and the goal restated on it.

Where the power goes
--------------------

``make power-units`` splits sign-off's instance table by unit (scripts/power_units.py). A combinational cell goes to
the unit of the registers or macros that its output reaches first, a clock gate to the units of the flops that it
drives, and the clock buffers to the clock tree. The 24.0 mW of the specification's 1.5 mW per macro no layout moves.
Run 13, lanes 0 and 1 summed:

=============================  ==========  =====  =============  ======  ======
Unit                           Sequential  Clock  Combinational  Macro   Total
=============================  ==========  =====  =============  ======  ======
pair front (stages 1 to 7)     2.03        0.09   1.65           3.94    7.71
table interpolation            4.83        0.20   5.21           7.57    17.81
lane slot tags                 1.10        0.07   0.07           .       1.23
repulsion                      5.10        0.30   4.69           .       10.09
force                          8.39        0.40   4.05           .       12.85
home accumulator               1.18        .      0.13           .       1.31
neighbor accumulators          2.71        0.01   1.21           21.24   25.18
loader                         0.10        0.01   0.01           0.27    0.39
drain                          3.23        0.00   0.21           .       3.45
registers and APB bridge       0.63        0.02   0.05           .       0.69
issue sequencer                0.78        .      0.01           .       0.79
clock tree                     .           17.11  .              .       17.11
specification, 16 x 1.5 mW     .           .      .              24.00   24.00
total                          30.08       18.21  17.30          57.01   122.60
=============================  ==========  =====  =============  ======  ======

The workload is the bench's sustained run on the final netlist: 1,604 register writes over APB, then four full region
pairs. Its first home record leaves at cycle 158,202 of 292,144, so the lanes are busy in 45% of the run and the
averages hold about twice that while they are. Every lane gate is open in 44.97% of the cycles, the register files'
in 45.2%, and the function and species tables' in 44.9%. The 2,261 BUFx12 of the tree take 16.9 mW whatever the
gates do, and the drain's 1,696 FIFO flops, the home accumulator and the issue sequencer have no gate.

``make drop-share`` counts the pair slots of the workload that the drop rules drop, from the reference model: 82.60%
(216,531 of 262,144), all of them by the cutoff, 17.37% to 17.43% kept in each region pair. In run 13 a dropped slot
still reads the neighbor buffer, loads every register of all 39 stages, reads the function table in stage 7 and the
species table in stage 12, and reads and writes its register file entry. The register files take 1.345 pJ for each
clock edge at either port, and both ports shared one gate, so the six files drew 21.2 mW for reads and writes of which
four in five wrote back the value that they had read.

The final netlist holds 28,390 flops and 768 clock gates. 17,732 inverters are driven by a flop's QN and 10,189 flop
D pins by an inverter, 13% of the cells, most in the delay lines, where a register's value passes unchanged to the
next one.

Measures
--------

The measures were taken in the order of the figures above, each judged on a routed run with sign-off's power check
(``signoff run --only power``) before the next. Kept-slot gating changed the specification after the RTL freeze, and
its review is in the design review (Kept-slot gating review, findings K1 to K7). Setup and hold are the flow's own
report after extraction at SS and FF unless a cell says global route. Window is the clock report on the final layout:
earliest early and latest late arrival of any sink at SS.

=====  =======================================  ======  ======  ======  ======  ======  =============  ============  ======================
Run    Change                                   Power   Clock   Seq.    Comb.   Macro   Setup SS       Hold SS, FF   Window, ps
=====  =======================================  ======  ======  ======  ======  ======  =============  ============  ======================
13     release 1.0                              122.60  18.21   30.08   17.30   57.01   +18.2          +30.4, +9.1   304.1 to 372.6, passes
15     table and register file accesses only    96.50   17.83   28.94   15.28   34.45   +14.2 (global  +31.1, +10.0  285.2 to 353.3, fails:
       for kept pairs and the zero                                                      route)         (global       17,515 sinks early
       replacement, one gate per file port                                                             route)        and the window margin
16     run 15 with stage gates from stage 7     68.43   11.51   15.61   6.88    34.43   +14.1 (global  +27.3, +10.1  305.5 to 381.2, fails:
       to 38, and the port chain's last                                                 route)         (global       82 sinks late by up
       buffer trimmed                                                                                  route)        to 1.2
17     run 16 with the tree sized from BUFx4,   67.59   10.58   15.62   6.96    34.43   +18.3          +25.3, +9.4   301.0 to 369.1, passes
       BUFx6f, BUFx8 and BUFx12
=====  =======================================  ======  ======  ======  ======  ======  =============  ============  ======================

Table and register file accesses (run 15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kept bit follows the slot from the cutoff compare to the lane output. The function and species tables take their
chip enable from it, and the neighbor accumulator reads an entry only for a kept slot past ``i = 0`` and writes it only
for a kept slot or the zero replacement. Each register file port got a gate of its own, so that a read and the write
three cycles later clock one port each. The register files fell from 21.24 to 4.47 mW and the tables from 7.57 to
1.77 mW, 26.1 mW in all. A slot that was neither read nor written leaves no valid value in the write stage, so the
forward select now takes a current bit. The top-level bench passed with and without that bit, since no case has
``m = 1`` with a credit gap (design review, K2), so ``make nacc`` holds the neighbor accumulator to a model of its
entries with such streams, and ``make nacc-broken`` sees it fail without the bit.

The tree of run 15 came in 14 ps earlier than run 13's, and one BUFx4 at the port left 17,515 sinks below the
window's start (the earliest at 285.2 ps), and put the reference register's late arrival 39.2 ps before the window's
end, more than the 30 ps margin of the port budgets, while a second BUFx4 would have put the latest late arrival at
386 ps. The port chain's last buffer is
now swapped for BUFx3 and then BUFx2 until the earliest flop reaches 305 ps at placement, as long as the latest late
arrival stays under 375 ps. The scan re-stitch on the built tree also stopped on a chain that a placement repair had
routed through a CKINVDCx16, which the trace now takes for an inverter.

Stage gates (run 16)
~~~~~~~~~~~~~~~~~~~~

Stages 7 to 38 of each lane have 32 gates, one a stage, opened by the kept bit of the slot that enters the stage, in
place of the pair, repulsion and force units' gates. The operators take one clock per stage. The lane output loads
zero for a slot that is not kept, and the clamp flag counts with the kept bit of stage 39. Repulsion fell from 8.91 to
2.22 mW, force from 12.32 to 3.48 mW and the interpolation from 7.53 to 1.78 mW, and the clock network from 17.83 to
11.51 mW, because a closed gate stops its leaf buffers too. Power fell by 28.1 mW.

The window failed at its end: 82 flops of one fraction table word of lane 1 arrived late at up to 381.2 ps, whose gate
drives its 32 flops through two levels of BUFx12, against one elsewhere. Its earliest sink was at 305.5 ps, so the
window held 75.7 ps of an 85 ps span. The hold buffers rose from 8,433 to 11,639, 0.58 mW, because consecutive lane
stages now hang on the copies of different gates, 15 ps apart on average (``make hold-buffers``: 5,058 on lane
register paths, against 2,546).

Clock tree cells (run 17)
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder sizes its buffers from BUFx4, BUFx6f, BUFx8 and BUFx12 instead of BUFx12 alone, which turns the
delay stages and small leaves that balance the tree into BUFx4 and BUFx6f. On run 13's RTL and placement this took
the clock network from 18.21 to 14.15 mW (sign-off's power check, total 118.12 mW). With the stage gates most leaves
are already stopped, so run 17 gained 0.84 mW on run 16 (clock tree 10.76 to 9.85 mW). The tree came in 8 ps later,
and with the trimmed chain the window holds: 301.0 to 369.1 ps at SS, reference register 308.7 early and 355.4 late.
Loops: home +60.0 ps, neighbor +104.2 ps. The other variants tried on run 13's RTL (gate copies of 64 flops, a skew
bound of 30 ps, ICGx5 copies) left sinks outside the window.

Outline
~~~~~~~

Runs 15 to 17 took their outline from the floorplan script as before, which sized it from each netlist: the kept-slot
netlist's 29,119 um2 of cells and macros gave a core of 306.3 x 153.4 um, over the core and die area goals of the
frozen outline (305.856 x 153.360 um). The outline is now a setting, held at the frozen core, in which the kept-slot
netlist fills 62.08%. The whole sign-off run of release 1.1 (run 18) is the first on it.

Sign-off of release 1.1 (run 18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 18 is run 17's sources on the frozen outline, rebuilt from an empty build folder by ``make signoff
SIGNOFF_ARGS=--record`` at commit 5c2f667, on a machine of 15 cores with the router at 8 threads, in 33.3 minutes::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    sign-off and scripts: 0 failed

=================================  ==================  ==================
Figure                             Run 13 (1.0)        Run 18 (1.1)
=================================  ==================  ==================
power on the workload              122.60 mW           67.70 mW
clock network                      18.21 mW            10.92 mW
sequential cells                   30.08 mW            15.64 mW
combinational cells                17.30 mW            6.71 mW
macros, with 24.0 mW estimate      57.01 mW            34.43 mW
leakage                            2.47 mW             2.38 mW
workload energy                    25.57 uJ            14.12 uJ
setup slack, worst                 +23.2 ps            +22.1 ps
hold slack, worst (FF)             +9.0 ps             +8.4 ps
static drop VDD                    1.94%               1.10%
cell area                          21,578 um2          21,772 um2
placed cells                       132,067             136,419
synthesized cells                  116,490             116,857
clock window, clk at SS            304.1 to 372.6 ps   300.6 to 367.2 ps
late skew, clk at SS               27.5 ps             22.3 ps
home loop, neighbor loop           +60.4, +105.5 ps    +42.0, +78.9 ps
SRAM input hold, FF                +31.1 ps            +24.9 ps
hold buffers                       8,433               12,207
SLVT share                         18.5%               17.4%
routed workload run                315 s               127 s
=================================  ==================  ==================

Every target, margin and test of release 1.0 holds. Both cycle figures are 32,768 and 33,337 on the RTL and on the
routed netlist, coverage is 100% of lines and 98.4% of branches, and sign-off caught 30 of 30 mutants and 20 of 20 in
control logic. The power goal of 110 mW in signoff/pfe.toml passes with 42.3 mW to spare.

Measures not taken
~~~~~~~~~~~~~~~~~~

Run 17 is 67.6 mW, 45% under release 1.0 and 42.4 mW under the goal. The three remaining items of the breakdown were
measured on run 17 and not taken, because each is small against that margin and each would cost a check or a target.

* Inverters at flop outputs and inputs: all 28,803 inverters of run 17 take 1.64 mW, most of it now in stages that
  only kept pairs clock. ASAP7's scan flops have QN alone, so a register that passes its value unchanged to the next
  needs an inverter unless one of the two stores the complement. Synthesis was run with its register policy free and
  its same-polarity rule off, which the project keeps on because sign-off and the equivalence proof pair registers by
  name and value: it kept 26,437 inverters against 26,341 and stored no register inverted, so it has no such
  optimization to give. Storing alternate delay stages inverted in the RTL is the only way left, an architecture
  change for at most the inverters' share of 1.64 mW.
* Leakage: 2.47 mW in all, 2.06 mW of it in the macros' views. The standard cells leak 0.41 mW at TT, so swapping
  SLVT cells that no critical path needs can save a fraction of that.
* Hold buffers: 11,639 take 0.58 mW. None lost its cause in a measure above; the stage gates added 2,500 of them.

The power figures rest on the SRAM macros' Liberty views and the specification's 1.5 mW per macro, so they are
estimates, as sign-off notes.

Streaming window
----------------

The workload run is 1,604 register writes over APB, then four full region pairs, then the status reads. The loader
accepts its first particle beat at 112,461.783 ns and the force port its last record at 207,949.287 ns, of the run's
208,591.410 ns. Between the two lie 95,487.504 ns, 133,736 core cycles, 45.8% of the run. Averaged over the whole run,
the power of an engine that streams region pairs was therefore diluted by the loading phase, in which the lanes wait.
Since commit 068798d the bench prints both times (``FIGURE stream_start_ns`` and ``FIGURE stream_end_ns``, the same on
the RTL and on the routed netlist), and since commit b0f50d5 signoff/pfe.toml takes them as the power window, so that
sign-off's power and drop checks judge the streaming phase (specification, Power). The power check's activity rule
held on the window in every run below: 100% of the 530,107 pins annotated, against at least 95%.

Runs
~~~~

* Run 20: release 1.1's layout (run 18's build folder, the sources of commit 5c2f667) with ``signoff run --only
  power,ir`` and its own ``--out`` at commit b0f50d5, 20.8 minutes: 97.24 mW, drop 1.68% on VDD and 1.39% on VSS.
* Run 21: a measurement on a patched copy of release 1.0, not a sign-off of it. A checkout of 8e389e1 took the eight
  bench lines of commit 068798d and the window in signoff/pfe.toml, and nothing else (``release_1.0_window.patch``).
  ``make layout-final`` from an empty build folder rebuilt its layout in 3.4 minutes, and its 6_final.def equals run
  13's byte for byte. ``signoff run --only power,ir`` with its own ``--out`` then took 22.7 minutes: 213.73 mW, and
  a drop of 3.51% on VDD, which fails the specification's 3%, and 2.92% on VSS::

      FAIL  ir           1 of 2 items passed, 1358 s
              fail drop/VDD: 3.5123 % (at most 3), 24.6 mV at g_lane[0].u_nacc.u_rfy.u_macro (238.324, 19.104)

* Run 22: the whole sign-off of release 1.1.1's sources, ``make signoff SIGNOFF_ARGS=--record`` from an empty build
  folder on a clean clone of commit 9ad232b, 31.7 minutes on 15 cores with the router at 8 threads. The flow rebuilt
  release 1.1's layout: its 6_final.def equals run 18's byte for byte, and its 6_final.gds differs from run 18's only
  in the date fields of the library and structure headers (199 records). Every figure of the report equals run 18's
  but the power figures, which now cover the window and equal run 20's, the RTL simulation's wall time, and the two new
  window figures. runs/signoff.csv follows it (17 figures)::

      PASS  power        4 of 4 items passed, 1278 s
      PASS  ir           2 of 2 items passed, 1440 s
      PASS  goals        6 of 6 items passed, 0 s
      N/A   record       17 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      sign-off and scripts: 0 failed

  Its goal and drop items: ``power_mw 97.238 (at most 192)``, ``drop/VDD 1.681 % (at most 3), 11.8 mV at rebuffer856
  (214.542, 33.21)``, ``drop/VSS 1.3897 % (at most 3), 9.73 mV at rebuffer878 (232.659, 28.62)``. The project's
  scripts beside it passed, among them the routed workload run (110 s, window 112,461.783 to 207,949.287 ns, the same
  as on the RTL), its copy without the window's end, refused as required, and ``make power-units`` on the window.
  Nothing of release 1.1 moved: setup +22.1 ps, hold +8.4 ps at FF, the clock window, the loops, the SRAM pin hold,
  coverage 100% and 98.4%, mutants 30 of 30 and 20 of 20, both cycle figures 32,768 and 33,337 on the RTL and the
  routed netlist, and the scan, reset and neighbor accumulator benches.

Both releases on both measures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whole run is the average over the whole workload run, window the average over the streaming window. Release 1.0's
whole-run figures are those of its release run (run 14, the layout of run 13), and its window figures run 21's, on the
same layout. Release 1.1.1's whole-run figures are run 18's, and its window figures run 22's, on the same layout (see
below). Power in mW at TT, drop in percent of 0.70 V at the feed points of signoff/pfe.toml.

==========================  ==============  ==============  ==============  ==============
Figure                      1.0 whole run   1.0 window      1.1.1 whole     1.1.1 window
                                                            run
==========================  ==============  ==============  ==============  ==============
total power                 122.60          213.73          67.70           97.24
internal                    74.75           146.09          30.08           51.76
switching                   21.38           41.19           11.24           19.11
leakage                     2.47            2.45            2.38            2.37
clock network               18.21           27.30           10.92           13.88
sequential cells            30.08           55.29           15.64           24.64
combinational cells         17.30           37.48           6.71            14.39
macros, with 24.0 estimate  57.01           93.67           34.43           44.33
drop VDD                    1.94%           3.51% (fails)   1.10%           1.68%
drop VSS                    1.60%           2.92%           0.93%           1.39%
workload length             208.591 us      95.488 us       208.591 us      95.488 us
workload energy             25.573 uJ       20.409 uJ       14.122 uJ       9.285 uJ
==========================  ==============  ==============  ==============  ==============

On the window release 1.1.1 takes 54.5% less than release 1.0, against 44.8% less on the whole-run averages. The
window's power is 1.74 times the whole-run average in release 1.0 and 1.44 times in release 1.1.1, not twice, since
the phase outside the window is not idle in power terms (below).

Power while not streaming
~~~~~~~~~~~~~~~~~~~~~~~~~

Derived, not measured by a run of its own: the workload energy of the whole run less that of the window, over the time
outside the window (113,103.906 ns), each release from the two runs of its one layout named above.

* Release 1.0: (25,572.93 - 20,408.61) nJ / 113,103.906 ns = 45.66 mW (runs 14 and 21).
* Release 1.1.1: (14,122.30 - 9,285.03) nJ / 113,103.906 ns = 42.77 mW (runs 18 and 22).

This span holds the reset at the start, the register and table loading over APB, the status reads and 400 cycles of
waiting after the last record. The 24.0 mW that sign-off adds for the 16 macros count in it as in the window, and the
clock tree, the drain's FIFO, the issue sequencer and the home accumulator keep their clocks, so the two releases wait
at about the same power.

By unit on the window
~~~~~~~~~~~~~~~~~~~~~

``make power-units`` (scripts/power_units.py) on runs 21 and 22, lanes 0 and 1 summed, in mW:

=============================  ==========  ==========
Unit                           1.0 window  1.1.1 window
=============================  ==========  ==========
pair front (stages 1 to 7)     15.98       15.67
table interpolation            37.74       7.70
lane slot tags                 2.59        2.75
repulsion                      21.42       4.50
force                          27.19       7.13
home accumulator               1.61        1.60
neighbor accumulators          51.53       15.16
loader                         0.43        0.42
drain                          3.71        3.68
registers and APB bridge       0.98        0.90
issue sequencer                0.81        0.81
clock tree                     25.74       12.91
specification, 16 x 1.5 mW     24.00       24.00
total                          213.73      97.24
=============================  ==========  ==========

While the engine streams, release 1.0's neighbor accumulators draw 51.5 mW, 45.5 mW of it in the Liberty power of
the six register files, and its VDD drop peaks at lane 0's register file ``u_rfy``. With kept-slot gating the
accumulators draw 15.2 mW, 8.8 mW of it in the register files.

Goal
~~~~

The project's power goal was 110 mW, 10% under release 1.0's whole-run average, and release 1.1 met it there at 67.7
mW. It is restated on the window as 90% of release 1.0's window power, rounded down to a whole mW: 0.9 x 213.73 =
192.36, so 192 mW (signoff/pfe.toml, since commit 9ad232b). It is the project's goal, not a limit of the
specification.

Drop
~~~~

The specification's drop limit, 3% per rail with every SRAM macro at 1.5 mW on top of its Liberty power and the chip
grid feeding the block as in release 1.1, holds for release 1.1.1 on the window: 1.68% on VDD and 1.39% on VSS. The
layout stays release 1.1's, and the grid was not changed. Release 1.0 exceeds it on VDD on the window (3.51%); it met
it on the whole-run average (1.94%), the measure on which it was signed off.
