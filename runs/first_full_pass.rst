First full pass
===============

Runs 8 to 11 take the design from the first detailed route to a clean route, a GDS and a whole sign-off run. All of
them start from the synthesized netlist of run 5 and the floorplan of runs 5 to 7. Slacks are in ps, setup at SS and
hold at FF, from the flow's own reports on extracted parasitics.

======  =======  ====================================================  ======  ======  =======  =====  ============
Run     Commit   Change                                                Setup   Hold    Markers  Gates  Result
======  =======  ====================================================  ======  ======  =======  =====  ============
7       51d5309  first detailed route                                  +12.1   +8.9    1,959    165    no GDS
8       67cc582  run-time register file abstract                       +9.3    +9.0    0        165    GDS
9       none     gates cloned at the leaves                            −1.9    +8.4    0        768    failed
10      3d771d0  run 9 with 10 ps setup margin at tree and route       +10.4   +7.6    0        768    GDS
11      8b7284b  run 10 with M7 at 5.4 um, M8 and M9 at 10.8 um        +12.2   +8.3    0        768    GDS
======  =======  ====================================================  ======  ======  =======  =====  ============

Register file pins (run 8)
--------------------------

The markers of run 7 sat at the M4 pin edges of the six register files, whose abstract leaves 0.1 um of M4 free at
the edge while its supply bars start 0.048 um in (runs/first_detailed_route.rst). The flow now reads a run-time copy
of the abstract whose M4 obstruction starts at the pin edge, as the kit's SRAM abstracts do, written by
``flow/regfile_view.py``. Pins, bars and size are unchanged, and sign-off reads the same copy. The router ended with
no marker after five rounds::

    [INFO DRT-0199]   Number of violations = 341.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The final stage then wrote the database, the DEF, the netlist and a GDS with the macros as empty cells.

Clock gates at the leaves (runs 9 and 10)
-----------------------------------------

The specification clones the clock gates at the leaves, about 32 flops to a gate, and runs 6 to 8 had not done it.
``flow/gate_clone.tcl`` splits the 13 gates above 32 flops (3,881 flops under each lane's force gate, 2,391 under the
pair gate) into 616 copies before the tree is built. Run 9 did that alone and lost setup: +4.3 ps at global route and
−1.9 ps (TNS −3.7 ps) after detailed route, on ``force_ready`` into ``u_drain.stage_full`` and ``back_valid``, a path
that also carries four hold buffers. Detailed routing had taken 6 ps from it. Run 10 repeats run 9 with 10 ps of setup
margin in the repairs after the tree and after global route, and ends at +10.4 ps.

==============================  ===========  ===========
Figure                          Run 9        Run 10
==============================  ===========  ===========
setup at global route           +4.3         +14.0
setup after detailed route      −1.9         +10.4
hold at FF after route          +8.4         +7.6
hold buffers after the tree     17,743       17,743
==============================  ===========  ===========

Supply grid (run 11)
--------------------

The first whole sign-off run read a static drop of 18.95% on VDD and 6.86% on VSS, both at the register files of the
neighbor accumulators. The M7 straps stood at 10.8 um, so an 8.36 um register file was crossed by an M7 strap of one
rail or the other depending on where it lay, and its M5 and M6 straps reach the grid only through M7. At
``g_lane[0].u_nacc.u_rfy`` (x 234.1 to 242.5 um) only a VSS strap crossed the macro, and the VDD strap at 242.9 um
missed it. The rest of the core lost 25 mV on average, most of it in the M8 and M9 straps at 21.6 um.

Run 11 sets the M7 straps at 5.4 um, so that every macro is crossed by both rails, and the M8 and M9 straps at 10.8 um,
with three feed points on each M9 strap as the specification now states. The extra M7 straps cost nothing at routing.

=====================================  ==================  ===================
Figure                                 Run 10 grid         Run 11 grid
=====================================  ==================  ===================
worst drop, VDD                        18.95% (133 mV)     1.91% (13.4 mV)
worst drop, VSS                        6.86% (48 mV)       1.58% (11.1 mV)
feed points per rail                   42                  84
workload power                         115.4 mW            118.4 mW
=====================================  ==================  ===================

The run 10 figures come from the first whole sign-off run described below, the run 11 figures from
``signoff run --only power,ir`` on run 11.

Run 11 in figures
-----------------

=====================================  =============================================================
Item                                   Value
=====================================  =============================================================
router markers, antenna violations     0, 0
global route overflow                  0
setup at SS, hold at SS and FF         +12.2 ps, +30.2 ps, +8.3 ps (flow report, extracted)
clock insertion at SS, skew            342.0 to 369.8 ps, 27.8 ps (``make final-clock``)
clock insertion at FF, skew            194.3 to 217.4 ps, 23.1 ps
home accumulate loop                   +58.5 ps (``make loops``)
neighbor read-modify-write loop        +82.3 ps
SLVT share                             16.3% (22,956 of 141,154 cells, fill, taps and macros aside)
hold buffers after the tree            15,588
scan chains                            16 of 16 pass the shift simulation (``make scan``)
final netlist against synthesized      equivalent, registers paired (``make final-equiv``)
=====================================  =============================================================

First whole sign-off run
------------------------

The first ``signoff run signoff/pfe.toml`` started on the layout of run 8. While it ran, a make target rebuilt the
flow from the tree onward with the gates cloned, so its later checks (macros, routing, drop, gate-level simulation,
DRC) read the files of the cloned layout. Its figures are therefore not a record of one layout, and only its verdicts
were used: apart from the pending rows that no longer failed, it failed on the drop (above) and on a crossing entry
for the resets in shift mode, which matched nothing because sign-off does not search shift mode. Everything else
passed, coverage and DRC included. It took 49 minutes and 13.6 GB on four cores.

Whole sign-off runs on run 11
-----------------------------

The second whole run, with ``--record``, passed every check but ``record``, which failed only because its pending row
had nothing left to hold. It wrote ``runs/signoff.csv``. The third, at commit 74df055 with the pending list empty and
the outline among the goals, gave ``SIGNOFF PASS`` in 56 minutes and 14.5 GB on four cores. Its lines::

    PASS  crossings    8 of 8 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 506 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  rtl          6 of 6 items passed, 539 s
    PASS  coverage     3 of 3 items passed, 987 s
    PASS  slack        36 of 36 items passed, 1074 s
    PASS  power        4 of 4 items passed, 1688 s
    PASS  clocks       16 of 16 items passed, 1881 s
    PASS  ir           2 of 2 items passed, 2256 s
    PASS  routing      6 of 6 items passed, 2679 s
    PASS  gatesim      24 of 24 items passed, 2938 s
    PASS  drc          3 of 3 items passed, 3236 s
    PASS  mutants      2 of 2 items passed, 3370 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slack of each kind, in ns:

==============================  =======  =======  =======  =================================================
Check                           SS       TT       FF       Worst path (at the corner that binds)
==============================  =======  =======  =======  =================================================
setup, func                     0.0225   0.1116   0.1537   lane 1 force ``delta_f`` to ``u_component.sum_1``
hold, func                      0.0297   0.0159   0.0058   ``u_loader.nbr_write_data`` to neighbor buffer pin
output setup, func              0.1188   0.1761   0.2093   ``u_drain.front_valid`` to ``force_valid``
output hold, func               0.0886   0.0575   0.0359   ``u_drain.front`` to ``force_data[42]``
setup, shift                    0.2645   0.3899   0.4582   ``rst_n`` to the reset synchronizer
hold, shift                     0.0297   0.0159   0.0058   as in func
==============================  =======  =======  =======  =================================================

Other figures of the run: clock slew 32.6 ps at most (limit 60), port register skew 12.2 ps at SS (limit 35.7), 0 of
151,441 signal nets open, 0 shorts, 0 router rule violations, 258 DRC rules run on 103 of the die's 512 windows with no
marker outside the rules that stock blocks break too (96,059 such markers, not judged), power 118.4 mW at TT, drop
1.91% on VDD and 1.58% on VSS, coverage of lines and branches met, and two control mutants surviving
(``u_regs.stall_count`` saturation and ``u_apb.apb_prdata`` load term, tb/README.rst). The DRC window draw is
sign-off's own, and the other 409 windows were not run.

Hold at FF, 5.8 ps, is the thinnest margin, on a loader register into a neighbor buffer's data pin. The macros' timing
is their typical view with a 10% derate, so that figure is an estimate.
