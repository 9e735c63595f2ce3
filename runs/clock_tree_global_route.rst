Clock tree and global route
===========================

Run 6 builds the clock tree on the placed design of commit 6a2a978, repairs setup and hold at SS and FF, and routes
globally on M2 to M7, at commit cd3861d. Wires are estimated from placement and from the global routes, so the slacks
are estimates, and they rest on the macros' typical view with the 10% derate.

Tree
----

The tree builder was given the registers alone, on BUFx12 with the clock wires estimated on M5 and a skew bound of
40 ps. Its first result reached the sinks at 272 to 298 ps at SS, below the 320 ps floor of the insertion window, so two
BUFx4 at the clock port, placed and then fixed, delay the whole tree. Unfixed, legalization after hold repair moved them
24 um and added 16 ps at every sink. An ICGx1 could not drive the macro clock pins (270 ps of delay and 670 ps of slew),
so each SRAM clock gate drives a BUFx12 at its macro and hangs on the register tree through a BUFx4 at the tap whose
arrival is closest to the flops' mean.

======================================  ==============  ==============
Insertion, ps (mean of early and late)  SS              FF
======================================  ==============  ==============
flops, after the tree                   333.2 to 362.4  188.5 to 216.0
macros, after the tree                  335.6 to 359.0  193.8 to 209.9
all sinks, after global route           336.4 to 364.9  190.5 to 217.4
skew, all sinks, after global route     28.5            26.9
======================================  ==============  ==============

With the 5% derates applied, the latest late arrival at SS is 391.0 ps and the earliest early arrival 313.2 ps. The
clock report judges the mean of the two against the window, as the specification's limit is on insertion, not on the
derated bound. The latest sinks are ``u_loader.nbr_write_*``, about 19 ps above the mean.

The lanes' big clock gates are not cloned at the leaves. The tree builder's gate cloning made no copies, and the skew
stayed within 30 ps without it. Each of the two force, pair and repulsion gates drives 2,100 to 3,900 flops, and its
output reaches the gate about 180 ps before the last of them.

Timing
------

===============================  ================  ========  ================  ========
Stage                            SS setup WNS/TNS  SS hold   FF setup WNS/TNS  FF hold
===============================  ================  ========  ================  ========
after the tree, before repair    -103.7 / -678     -78.9     +151.0 / 0        -70.5
after the tree and repair        +8.0 / 0          +17.5     +151.0 / 0        +10.0
after global route and repair    +11.8 / 0         +27.9     +155.5 / 0        +10.0
===============================  ================  ========  ================  ========

The worst setup paths after global route are full-adder chains in the lanes: ``g_lane[0].u_force.u_c.sum_1[14]``
(+11.8), ``u_pair.g_interpolate[0].u_change.sum_1[31]`` (+12.9) and ``g_lane[1].u_repulsion.u_t.sum_1[17]`` (+13.2).
Before repair the worst hold paths were ``part_data`` into the loader's input queue, whose minimum input delay of
-30 ps meets a gated branch that arrives late, and the scan hops between flops.

Hold repair added 16,892 buffers after the tree and 2,532 after global route, with about 31,000 threshold swaps. The
utilization went from 68.7% to 72.0% and the instances from 127,142 to 148,118. Leakage has not been measured.

Global route
------------

Overflow is 0 on every layer, with 1.00 m of wire. With a 25% layer reserve everywhere, 58 edges on M6 over the pin
edges of lane 0's species and function tables, and at lane 1's function table corner, went past the reserve. Lowering
the reserve on M5 and M6 to 10% cleared them. The router warns that the spot at (78.7, 21.7) um, at lane 0's species
table pins, is at 121% of what detailed routing can fill, and 3.5% of the die is above 100%.

Stage times on 8 threads: clock tree 95 s (2.2 GB), global route 20 s (2.0 GB), clock report 20 s (1.3 GB).
