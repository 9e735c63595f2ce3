Release 1.2 ECO
===============

Release 1.2 adds the LAST flag of the force stream (``force_data[96]``, Bogra-PFE interface, Force stream) to release
1.1.1 as an ECO on its routed database. Release 1.1.1's sources stay as they were, and ``make layout-final`` still
gives its database. The patches in eco/ apply to a copy under ``build/eco/src``, whose cases the patched generator
writes, and ``make eco`` copies the patched copy's new logic into release 1.1.1's final database (ECO plan). Release
1.1.1 has no spare cells, so the new cells are placed in the base layers and every mask changes.

Change and cone
---------------

The patched copy's synthesis, by release 1.1.1's script, has 18 registers that the database lacks: bit 106 of the 16
FIFO entries, of ``back`` and of ``front``. It has every register of the database, under the same names. The fan-in
cones of the new registers' data inputs and of ``force_data[96]`` reach 12 registers of the database (``nbr_valid``,
``nbr_last``, ``back_valid``, ``write_ptr[3:0]``, ``read_ptr[3:0]`` and ``home_valid``) and hold 121 gates.

=================================  =====  ================================================================
Cells                              Count  Content
=================================  =====  ================================================================
OR2, OR3, AND2, AND3, NAND2        48     write decode of the 16 entries, head and stage multiplexers
AO32, OA22, OA211, OA222, OA332    24     hold multiplexers of the entries, head and stage multiplexers
inverters                          47     behind the registers' QN outputs, and fan-out
BUFx16f, BUFx24                    2      synthesized buffers on two high-fan-out nets of the cone
SDFHx1 scan flops                  18     the new registers
BUFx2 port buffer                  1      ``force_data[96]``, as its neighbors
TIELOx1, removed                   1      the tie of ``force_data[96]``
=================================  =====  ================================================================

The synthesized buffers and the inverters behind the boundary registers are copied as synthesis gave them, so the
cone keeps the synthesized structure and its equivalence needs no hint.

Bounds
------

The ECO's configuration bounds the frozen check's figures. The cells added are the cone's 121 gates, 18 flops and one
port buffer, 140, and the cells removed the one tie cell. No start cell may move, and none was resized. The router,
not the patch, sets the nets routed again: every net on a new cell, the boundary registers' output nets, the clock
leaf nets that gained a sink, and the neighbors that it moves to make room. The trial route (run 24) rerouted 194,
and the bound is that figure with a margin of a quarter, 243.

=================  =====  ===================================================
Figure             Bound  Derivation
=================  =====  ===================================================
cells_added        140    121 + 18 + 1, from the cone
cells_removed      1      the tie of ``force_data[96]``
cells_moved        0      every start cell held
nets_rerouted      243    194 in the trial route, plus 25%
=================  =====  ===================================================

Stage
-----

The stage reads release 1.1.1's ``6_final.odb`` and runs these steps in one router session (eco/eco.tcl), followed
by the flow's final report and GDS. ``make eco`` took 44 s on 8 threads, the synthesis of the patched copy 17 s.

1. The incremental global route starts, with release 1.1.1's layer settings.
2. The cone's gates and nets are made, each cone input joined to its boundary register's output net.
3. Each new flop is an SDFHx1 with its register's synthesized name, on the clock net and scan enable of its record's
   bit 105. The FIFO entries have no clock gate, so their new bits sit on the core tree's leaf nets. ``front[106]``
   and ``back[106]`` take the copies ``u_front_gate.u_icg_leaf0`` and ``u_back_gate.u_icg_leaf0``, which clock
   ``front[105]`` and ``back[105]``, and now 28 flops each.
4. Each new flop follows bit 105 in its chain. All 18 are in chain 14, which grew from 1,892 to 1,910 flops.
5. The tie cell goes, and a port buffer drives ``force_data[96]``.
6. Flops start on their anchors and gates at the mean place of what they join. 10,497 fill cells around them come out,
   every start cell is locked, and the legalizer places only the new cells, at most 5.9 um from their first places.
   The filler placement then puts 9,868 fill cells back.
7. The changed nets lose their wires, the incremental global route ends, and the detailed router routes them: 35
   markers in its first pass, none after the third.

Runs
----

* Run 24 (commit 8b30154): the first ECO created the new flops under plain bracketed names, while the database holds
  every imported register with its brackets escaped. The DEF named them both ways, and sign-off's extraction could
  not join 63 nets to their pins ("63 of 146454 loaded nets have no or partial parasitics"), so their timing went
  unread. Frozen, slack, clocks and electrical had passed on it. An earlier try had stopped before any edit, since the
  ECO's chain tracer did not yet follow inverters on the shift path.
* Run 25 (commit cac22c1): the flops are created under the escaped names. Frozen, parasitics and the ECO's four goals
  passed on it. The other layout checks (structure, crossings, equivalence, comparison with the patched RTL,
  placement, macros, grid, routing, DRC, LVS, corners) had passed on run 24's layout and were not repeated until the
  record run.
* Run 26 (commit ed96d0f): ``make signoff SIGNOFF_ARGS=--record`` on a clean clone from an empty build folder, 81.4
  minutes on 15 cores (the router at 8 threads). Release 1.1.1's layout was rebuilt first, and its ``6_final.def``
  equals run 22's byte for byte. ``signoff run signoff/pfe.toml`` gave SIGNOFF PASS (28 passed) with the figures of
  run 22, so release 1.1.1 still signs off as before. The ECO stage then ran, and ``signoff run
  signoff/pfe_eco.toml`` gave SIGNOFF PASS (29 passed; antenna, rebuilt, levels, faults and record not applicable,
  the last since the file had no ``pfe_eco`` rows yet), with every project script passing on both ("sign-off and
  scripts: 0 failed").

Patched copy
------------

The patched copy's checks, run on it before the ECO (the record run repeats them): the model's own checks 21 passed,
every bench run in the simulator 13 of 13 (the twelve runs and the one-lane run), sign-off's bench 12 of 12 runs in
37.1 s together (release 1.1.1's: 43.5 s in its report), mutants 30 of 30 and 20 of 20 in control, coverage 100% of
lines and 98.4% of branches, with the same five branches missed as in release 1.1.1. The four-state reset
simulation passed 18 of 18 checks, and the neighbor accumulator bench and its broken copy passed.

No drawn mutant fell in the LAST logic. Eight LAST faults were therefore made by hand in scratch copies of the patched
RTL and run once against all twelve runs. These copies are not part of the build.

===========================================  ====================================
Fault                                        Runs that failed
===========================================  ====================================
LAST on ``j = N − 2``                        12 of 12
LAST one read stage early                    12 of 12
LAST held at 0                               12 of 12
LAST set on home records                     12 of 12
LAST driven onto bit 97                      12 of 12
LAST lost between the FIFO and ``front``     11 of 12 (not backpressure)
LAST lost in ``back``                        backpressure and apb_reset
a stale LAST left in ``back``                backpressure and apb_reset
===========================================  ====================================

Frozen check
------------

Against release 1.1.1's ``6_final.def`` the ports, pins, pin order and outline are unchanged. The placement check
finds one change, the tie cell's removal, and the clock tree check 18, the new flops, and both are listed under
``except`` with the reason. Fill cells are not counted.

Timing, clocks and power
------------------------

Run 26's two sign-off runs, release 1.1.1's database and the ECO's, in ps unless named.

==============================  ===============  ===============
Figure                          Release 1.1.1    ECO
==============================  ===============  ===============
setup, func, SS                 +22.1            +22.1
setup, func, TT                 +114.1           +114.2
setup, func, FF                 +160.3           +159.5
setup, shift, SS                +308.2           +309.1
hold, SS                        +25.7            +25.7
hold, TT                        +16.4            +16.4
hold, FF                        +8.4             +8.4
port skew                       6.6              6.5
clock skew (sign-off)           17.1             17.1
clock slew                      33.2             33.2
clock window, ``clk`` at SS     300.6 to 367.2   300.6 to 367.2
SRAM pin hold, SS and FF        +71.7, +24.9     +71.7, +24.9
cells placed                    136,419          136,558
cell area, um2                  21,771.6         21,790.2
registers                       28,466           28,484
wire length, um                 882,171          884,038
power on the window, mW         97.24            97.28
clock power, mW                 13.88            13.89
static drop, VDD and VSS        1.68%, 1.39%     1.68%, 1.39%
==============================  ===============  ===============

The clock report (``make eco-final-clock``) passes on all 28,506 sinks. The new flops' late arrivals at SS are 354.2
to 360.5 ps, inside the window and beside their anchors'. The loops keep +41.9 ps (home accumulate) and +78.9 ps
(neighbor read-modify-write) at SS. The SLVT share is 11.0% of the placed cells, the floorplan check passes with core
chains of 1,891 to 1,910 flops (1.0% of the mean), and the scan shift simulation passes on all 16 chains, with chain
14 at 1,910. The workload run on the ECO's netlist measured 32,768 and 33,337 cycles, as predicted, in 94 s.

``make eco-slack-moves`` compares every endpoint of both runs (719,796 by mode, corner and check). 8,446 moved by more
than 5 ps, 1,350 of them outside the new logic, and most of those are the same endpoints in shift mode, where setup
has microseconds to spare. The worst setup (+22.1 ps) and hold (+8.4 ps at FF) are the same in both runs. Outside
the new logic, in func mode:

* Setup at the output stage's data inputs fell most: ``front`` by 30 to 53 ps and ``back`` by 17 to 52 ps at SS,
  leaving at least 49.5 ps and 96.2 ps. Their source is the head multiplexer behind ``read_ptr``, whose four output
  nets now also drive the copied head multiplexer and were routed again. At FF and TT the same endpoints lost up to 26
  and 35 ps, with over 230 ps left.
* Hold rose, by 5 to 37 ps, at ``read_ptr``, ``write_ptr``, ``done``, ``front_valid``, a ``back`` bit and a
  ``tag_index`` bit, the registers whose nets the ECO loaded or took up again, and none is below 20.4 ps after it.
* ``force_data[127]``, beside the new port buffer, moved by 7 to 8 ps and keeps 110 ps of hold and 134 ps of setup at
  SS. ``front_valid``, a ``tag_index`` bit and one lane register lost 5 to 23 ps of setup, with over 500 ps left.

Run times
---------

On this machine (15 cores, the router at 8 threads): ``make eco`` 44 s, the ECO configuration's whole sign-off about
30 minutes of run 26's 81.4, the workload run on the ECO's netlist 94 s, and a CI rehearsal of commit 6a98c69 (``.ci/run``
on a clean clone with an empty HOME) 28.8 minutes with 28 steps passed and none failed, while run 26 ran beside it.

Spares for a metal-only change
------------------------------

A later release that changes the base layers should carry spare cells, so that a change of this size can be made in
metal alone. This change needed 18 scan flops, about 50 two- and three-input gates, about 25 complex gates, inverters
and one port buffer, all beside the drain. A spare set of 32 SDFHx1, 64 NAND2 and NOR2, 32 AO22 and OA22, 32 INVx2
and 16 BUFx4 with tied inputs, spread over the core in groups of about 20 um and twice as dense beside the drain and
the east edge, would hold it, at about 1% of the cell area. The flops must be left without dont_touch, which stops
the clock tree builder.
