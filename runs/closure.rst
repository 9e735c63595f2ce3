Closure
=======

Runs 12 and 13 harden the closure of run 11 where its records were thin: the insertion window judged on the midway
arrival, a thin hold margin at an SRAM pin, the hold buffers, two surviving mutants and no check of the routed
netlist's cycle count. The RTL is unchanged. Both runs start from a new synthesis, since the constraints changed, and
take the floorplan and placement of run 11's scripts. Slacks are in ps, setup at SS and hold at FF, from the flow's
own report on extracted parasitics unless the row names sign-off.

======  =======  ====================================================  ======  ======  =========  =======  ========
Run     Commit   Change                                                Setup   Hold    Late max   Skew     Hold
                                                                                       SS, ps     SS, ps   buffers
======  =======  ====================================================  ======  ======  =========  =======  ========
11      8b7284b  first full pass                                       +12.2   +8.3    394.9      28.9     17,907
12      none     port chain to a late target, SRAM hold margin         +14.2   +6.4    373.0      32.0     6,973
                 15 ps, chains stitched again by leaf net
13      07e7fa4  run 12 with a skew bound of 20 ps and an SRAM hold    +18.2   +9.1    372.6      27.5     8,433
                 margin of 20 ps
======  =======  ====================================================  ======  ======  =========  =======  ========

Late max and skew are the clock report's latest late arrival and late skew at SS over every sink of ``clk``. Run 12's
hold figure carries the SRAM pins' extra margin, since it comes from the flow's constraints: +6.4 ps at a species
table pin is +21.4 ps without it.

Insertion window
----------------

The clock report of run 11 judged the window on the midway arrival, 342.0 to 368.6 ps at SS. The specification
states every target at SS with 5% OCV, and the late arrivals with the derate ran from 366.0 to 394.9 ps, so 17,297
sinks were above the 380 ps limit. The early arrivals ran from 318.0 to 345.6 ps, and the 90 ``apb_clk`` sinks were
not in the report. The latest sinks were the flops behind the fraction-table gates of lane 1 (``u_repulsion``), one
leaf buffer, the gate and the buffer below it from a fifth-level buffer. Their clock path was no deeper than any
other, and its 100 ps of the port's delay chain (three BUFx4) were the whole excess: the chain aimed the midway mean at
350 ps, in a window whose end is a late arrival.

The report now judges the end on the late arrival and the start on the early arrival, for every flop and macro clock
pin of both clocks at SS and FF. With about 47 ps between a sink's early and late arrival at SS, a window of 320 to
380 ps left 13 ps for skew, so the start was set anew at 295 ps (the specification, Floorplan, gives the reason).
The report also checks that the 30 ps margin of the core port budgets covers a partner sink anywhere in the window.
The delay chain now stops at the last buffer that keeps the latest late arrival under 375 ps, which gave two buffers
in run 12 and one in run 13. Run 13 built the tree with a skew bound of 20 ps instead of 40 ps. The tree alone is
deeper (291 to 303 ps midway against 266 to 294 ps), but the flops' late skew fell from 28.9 to 17.7 ps. The macros,
hung on the tree after it is built, now set the skew.

============================================  ===============  ===============  ===============
Clock report, final layout, SS                Run 11           Run 12           Run 13
============================================  ===============  ===============  ===============
early arrival, ``clk``                        318.0 to 345.6   296.1 to 324.2   304.1 to 328.2
late arrival, ``clk``                         366.0 to 394.9   340.9 to 373.0   345.1 to 372.6
late skew, ``clk`` (flops alone)              28.9 (28.9)      32.0 (32.0)      27.5 (17.7)
reference register, early and late            331.1, 380.1     309.9, 356.0     313.8, 360.9
late arrival, ``apb_clk``                     79.9 to 82.7     .                77.2 to 78.7
verdict on the new limits                     fails            passes           passes
============================================  ===============  ===============  ===============

Run 13's report ends::

    reference register of the core port budgets at slow: 313.8 early, 360.9 late, g_lane[1].u_lane.u_force.delta_delay[14][1][13]$_DFF_P_/CLK
    PASS 28412 sinks: late arrival at most 380 ps, early arrival of clk at least 295 ps, late skew within 60 ps at both corners, window within 30 ps of the reference register

Sign-off's own clock figures on run 13 moved with it: mean arrival 339.3 ps at SS (359.0), clock skew 16.3 ps (27.9),
port register spread 6.8 ps (12.2) and clock slew 26.4 ps at TT (32.6), run 11 in brackets. The deeper tree costs
clock power, 18.2 mW on the workload against 13.5 mW.

SRAM hold margin
----------------

The thinnest hold slack of run 11, +5.8 ps at FF, ran from ``u_loader.nbr_write_data[106]`` into the write data of a
neighbor buffer, whose timing rests on a typical view with a 10% derate. The repair after the tree now sets a hold
uncertainty on the 22 macro clock pins, 25 ps in run 12 and 30 ps in run 13, against the 10 ps of every other clock
pin. The flow writes it into the stage's constraints, so the repair after global route keeps it. Sign-off reads the
committed constraints, so its slack at a macro pin is the repaired one plus the extra. Run 12 left +21.4 ps in the
flow's terms at a species table pin after routing, and sign-off reads parasitics about 5 ps more pessimistic, so run
13 took 20 ps of extra margin. ``make macro-hold`` reads the figure from sign-off's timing tables.

======  ======  ======================================  ==========================================
Mode    Corner  Worst hold slack at a macro input pin   Endpoint
======  ======  ======================================  ==========================================
func    SS      +71.7 ps (run 11: +56.4)                ``g_lane[1].u_lane.u_species.u_macro``
func    FF      +31.1 ps (run 11: +5.8)                 ``g_lane[1].u_lane.u_species.u_macro``
shift   SS      +71.7 ps                                as func
shift   FF      +31.1 ps                                as func
======  ======  ======================================  ==========================================

The worst hold slack of the block at FF is now +9.0 ps, between two flops of the fraction delay line of lane 0's
repulsion unit.

Hold buffers
------------

``make hold-buffers`` sorts the hold buffers of a final layout by the endpoint behind them, at FF on its extracted
parasitics. On run 11 it found 17,907, 12.7% of the placed cells, counted by name in the final database. Of them 13,184 sat on scan paths, and at zero skew 11,419 of those 11,458 scan inputs would have needed none.
The chains had been stitched by location after the first placement, before the gate copies and the tree's leaves
existed, so 15,354 of the 28,374 links joined flops on different leaf nets, at 10.2 ps of mean skew, and three in four
of those links carried buffers. Links within one leaf net carried one buffer in all.

Since run 12 the chains are stitched again once the tree is built. Each keeps its flops, its length and its last flop,
and takes its flops leaf net by leaf net (``flow/scan_restitch.tcl``). Links between leaf nets fell to 1,866 in run
12 and 2,370 in run 13 (whose deeper tree has more leaves), against the 2,354 that the chains' leaf nets force. The
buffers on the register paths inside the units have skew between gate copies as their whole cause too, but no scan
order reaches them. Those at the SRAM inputs grew with the margin above, and those at the ports follow the 30 ps window
margin of the port budgets.

===================================  ============  ============
Hold buffers, final layout           Run 11        Run 13
===================================  ============  ============
on scan paths                        13,184        1,272
on register paths in the units       1,762         2,546
at SRAM inputs                       1,807         3,434
at ports                             1,154         1,181
all                                  17,907        8,433
cell area                            1,431.5 um2   671.9 um2
TT power on the workload             1.25 mW       0.60 mW
placed cells (sign-off)              141,154       132,067
cell area without fill (sign-off)    22,165 um2    21,578 um2
total TT power on the workload       118.4 mW      122.6 mW
===================================  ============  ============

The TT power of the hold buffers is the sum over their instances in sign-off's power report. The total power rose by
4.2 mW although the hold buffers lost 0.65 mW, because the clock network went from 13.5 to 18.2 mW with the deeper
tree of run 13. The scan shift simulation passes on the new chains (``make scan``: 16 passed, and ``scan-broken``
fails chain 7 alone).

Mutants and the routed workload
-------------------------------

The bench of commit 4db243e kills both control mutants that survived run 11's sign-off: ``short_sets`` takes
``STALL_COUNT`` through its saturation with 259 region pairs of four neighbors, and every run checks ``apb_prdata``
against the interface's statement each APB cycle (tb/README.rst). Sign-off on run 13: 30 of 30 mutants and 20 of 20 in
control logic caught, 100% of lines and 98.4% of branches covered.

``make workload`` runs the bench's workload run on the final netlist and holds its figures to the model's prediction.
On run 13::

    pair_cycles    measured  32768  predicted  32768  pass
    region_cycles  measured  33337  predicted  33337  pass
    workload: figures as predicted and BENCH PASS

The simulation took 315 s. ``make workload-broken`` judges the same log against a ``pair_cycles`` one higher and
passes only because that fails. Run 11's final netlist gave the same figures.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran at commit 32e3199 from an empty build folder, in 39 minutes on four cores,
and ended::

    SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS hold slack at every macro input pin at least 15 ps
    sign-off and scripts: 0 failed

========================  =================================  =================================
Figure                    Run 11 (74df055)                   Run 13 (32e3199)
========================  =================================  =================================
setup, worst              +22.5 ps, func SS                  +23.2 ps, func SS
hold, worst               +5.8 ps FF, at an SRAM pin         +9.0 ps FF, flop to flop
static drop               1.91% VDD, 1.58% VSS               1.94% VDD, 1.60% VSS
power on the workload     118.4 mW                           122.6 mW
wire length               785.8 mm                           836.7 mm
placed cells              141,154                            132,067
DRC                       pass, 103 of 512 windows           pass, 103 of 512 windows
========================  =================================  =================================

The project's scripts ran beside it, all passing: reset and reset-broken, scan and scan-broken, the final clock
report, the loops, the SLVT share, the floorplan check, the final netlist's equivalence, the routed workload and its
broken copy, the hold buffer report and the SRAM hold figure. The record check was not judged, since this run wrote
``runs/signoff.csv``. The DRC deck still runs on sign-off's own draw of 103 windows, and the macros' timing and power
remain estimates.
