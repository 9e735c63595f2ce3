First placement
===============

Run 3 takes the run 2 netlist through floorplan, power grid, scan insertion, global placement, chain stitching,
repair and detailed placement, at commit 3c882f7. Clocks are ideal.

Outline
-------

The outline is the synthesized cell and macro area over 0.62, as a 2:1 rectangle. The height is rounded to a multiple
of 2.16 um (eight rows), so that both macro rows keep their M4 pins on the track grid, and the width then matches the
area.

========================  =======================================================
Item                      Value
========================  =======================================================
core                      307.152 x 155.520 um
die                       311.472 x 159.840 um
utilization, floorplan    62.0%
utilization, placed       67.7%
instances                 134,062, of which 6,895 taps and end caps
threshold flavors         LVT 90.7%, SLVT 9.3%
scan chains               15 of 1,873 to 1,874 flops, chain 15 of 90 (APB domain)
========================  =======================================================

Timing at SS
------------

=========================================================  =========
Path group                                                 Slack ps
=========================================================  =========
worst path (lane 0 interpolation add, ``u_change.sum_1``)  +21.5
lane 1 repulsion multiply (``u_rep.sum_1``)                +24.4
lane 0 force multiply (``u_force.g_component[1]``)         +25.4
home accumulate loop (``u_hacc.sum_*`` to itself)          +65.3
neighbor read-modify-write loop (``u_nacc.write_*``)       +40.0
total negative slack                                       0
=========================================================  =========

The worst paths are the multipliers' compressor trees and the adders' rounding stages, all inside the lanes. On
earlier netlists of the same RTL the loops came out at +11.8 and +17.3 ps, so they move by tens of ps with each
synthesis, and both keep less margin than the other stages once the clock tree's skew is in.

What was not run
----------------

No clock tree, routing or hold repair at the fast corner. The slack above rests on the macros' typical view with the
10% derate, so it is an estimate. The floorplan check passed every item, and was seen to fail on a copy with the
species tables rotated to R270 (orientation, macro order and keep-outs).
