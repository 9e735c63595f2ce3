First placement
===============

Runs 3 to 5 take the synthesized netlist through floorplan, power grid, scan insertion, global placement, chain
stitching, repair and detailed placement. Clocks are ideal. Run 3 used a working copy of the functional SDC with the
scan outputs false-pathed, which the early sign-off run refused (an exception that matches no path), so its figures
only show the placement's reach. Runs 4 and 5 are the CI target on clean clones of commits 5da5903 and 6a2a978.

Outline
-------

The outline is the synthesized cell and macro area over 0.62, as a 2:1 rectangle. The height is rounded to a multiple
of 2.16 um (eight rows), so that both macro rows keep their M4 pins on the track grid, and the width then matches the
area.

========================  =========================================================
Item                      Value (run 5)
========================  =========================================================
core                      307.152 x 155.520 um
die                       311.472 x 159.840 um
utilization, floorplan    62.0%
utilization, placed       68%
placed cells              120,295 with taps and end caps
threshold flavors         LVT 82.0%, SLVT 18.0% of placed cells
scan chains               15 of 1,873 to 1,874 flops, chain 15 of 90 (APB domain)
========================  =========================================================

Timing at SS
------------

==============================================  =====  =====  =====
Path group (slack, ps)                          Run 3  Run 4  Run 5
==============================================  =====  =====  =====
worst path                                      +21.5  +9.8   +20.9
home accumulate loop (``u_hacc.sum_*``)         +65.3  +65.1  +56.9
neighbor read-modify-write loop (``write_*``)   +40.0  +9.8   +97.2
total negative slack                            0      0      0
==============================================  =====  =====  =====

Cause and fix
-------------

In run 4 the neighbor read-modify-write loop was the worst path of the die:

::

    g_lane[0].u_nacc.write_z[9]/QN  (SDFHx1)     58.1
    hold7960/Y  (BUFx2)                          81.9
    hold7961/Y  (BUFx2)                         100.9
    ...
    g_lane[0].u_nacc.write_z[26]/D              654.8   slack 9.8

The write-stage register drove both the register files' data pins, which need hold buffers, and the loop's forward
select, so two hold buffers (42 ps) sat inside the one-cycle loop. Commit 6a2a978 drives the pins from a copy of the
register, and run 5 gives the loop +97.2 ps. The worst paths of run 5 are the multipliers' compressor trees and the
adders' rounding stages inside the lanes (``u_repulsion.u_a``, ``u_change``, ``u_repulsion.u_t``), at +21 to +25 ps.

What was not run
----------------

No clock tree, routing or hold repair at the fast corner. The slacks rest on the macros' typical view with the 10% derate,
so they are estimates. The floorplan check passed every item in each run, and was seen to fail on a copy with the
species tables rotated to R270 (orientation, macro order and keep-outs).
