First detailed route
====================

Run 7 routes the global route of run 6 in detail on M1 to M7, places plain fillers, and extracts the result with the
kit's rules, at commit 51d5309. It is the first detailed route of the block and it does not
close.

=============================  ============================================================
Item                           Value
=============================  ============================================================
router DRC markers at the end  1,959, after 5 rounds (the count stopped falling)
wall time, peak memory         40 s and 2.8 GB for the route, 7 s for the report
antenna violations             0 nets, 0 pins
signal wires above M7          none
setup at SS, WNS / TNS         +12.1 ps / 0 (extracted)
hold at SS / FF                +25.3 ps / +8.9 ps (extracted)
setup at FF                    +155.2 ps
SLVT share                     12.4% (17,569 of 141,271 cells, fill, taps and macros aside)
=============================  ============================================================

Markers by rule:

=======================  ===========  =====
Rule                     Layers       Count
=======================  ===========  =====
metal spacing            M4, M5       1,087
short                    M4, M5, M6   474
end-of-line keep-out     M4, M5, M2   330
dead end or open         M2 to M7     49
cut spacing              V5, V6       8
end-of-line spacing      M5, M2       6
minimum area             M2, M4, M7   5
=======================  ===========  =====

Cause
-----

About 1,898 of the markers, 468 of them shorts between a signal and a supply, lie at the M4 pin edges of the six
``fakeregfile_128x64`` register files, with an identical set of 312 to 326 at each. Each signal pin of that macro is a
0.024 um square at the west edge (``wdata_in[0]`` is ``RECT 0.000 9.600 0.024 9.624``), and the macro's supply bars
start 0.024 um beyond it, with the M4 obstruction at 0.1 um. Where a pin lies on the same track as a supply bar, as
at the macro of ``g_lane[0].u_nacc.u_rfx`` placed at (204.768, 2.160) um, whose VSS bar runs at y 0.000 to 0.096 and
whose pin sits at y 0.048 in the same row, the wire that reaches the pin along M4 ends 0.024 um from the bar, and the
router's markers are shorts to VSS at x 204.816 to 204.841 um, the bar's first 25 nm. The router finds no legal access
to such a pin. The SRAM
macros, whose pins are drawn otherwise, routed clean at their pin edges, so this is the register file's abstract rather
than congestion. The other 61 markers are open ends on about 25 nets, two M6 shorts near lane 1's species table pins,
and a few end-of-line, area and cut markers.

Extraction refused the layout until it was allowed to price shorted nets as drawn, so the paths through the register
file pins mean little until the shorts are gone. Fast-corner hold at +8.9 ps is 1.1 ps under the repair margin.

Next
----

The register file's pin access has to be solved before the route can be clean: either a pin access that the router
can use at that macro (for example a routing blockage and access pattern that keep the last 0.1 um free, or a wider
channel with the pins reached on M4 only), or a run-time copy of the abstract, which sign-off would then compare with
the macro's other views. Neither was tried in this run.
