Bogra-PFE release 1.4 ECO plan
==============================

Release 1.4 adds STATUS bit 3, SATURATED, and the metal revision in bits 15:8 of the ID (Bogra-PFE interface,
Registers and Saturation flag) to release 1.3.1 as a change made in the metal and via layers alone, on the spare
cells of its routed database. Release 1.3.1's RTL, scripts and layout stay as they are, so that the build still makes
its database byte for byte. The change stands in patches in eco/ that the build applies to a copy of the sources: the
RTL, the reference model with its case generator, and the benches. The copy's cases are written by the patched
generator. Release 1.2's plan, for the LAST flag, is kept with its commit.

The change
----------

Each site and lane has one event register, which loads the OR of the site's qualified detects at every edge of the
ungated core clock. The sticky bit stands in the register block and is fed by the OR of the five event registers.

=============================================  ====================================================================
Register (patched RTL)                         Loads
=============================================  ====================================================================
``g_lane[L].u_lane.u_force.saturate_event``    ``kept`` of the slot entering the output registers, AND any of the
                                               three products with an exponent field of 158 or above
``g_lane[L].u_nacc.saturate_event``            ``operand_written`` AND a clamp of any component's saturating
                                               subtract, on the operand that the slot takes (forwarded or read)
``u_hacc.saturate_event``                      ``sum_last`` AND a clamp of any component from its 48-bit sum
``u_regs.saturated``                           0 in reset; else 1 on any event; else 0 on a write of 1 to STATUS
                                               bit 3; else itself
=============================================  ====================================================================

The event registers load at the edge that registers the clamped value at the site, and the sticky bit one edge later.
The force unit's event register runs on the ungated core clock, where the output registers run on the lane's gated
clock, because every spare flop sits on the ungated clock. The two agree: the lane gate closes only after the last slot
has left the output stage, when ``kept`` is already 0. A core reset holds ``sticky`` at 0, and its 80 ns clears the
site qualifiers (``kept``, ``operand_written``, ``sum_last``), so the event registers load 0 before the reset ends.
Read data bit 3 of a STATUS read takes ``saturated``, and bit 8 of an ID read takes 1.

Taps
----

No clamp has a net of its own in the released netlist, so each detect is taken from the gates that the clamp already
uses. ``eco/taps.py`` traces back from the registers that each site loads (``force_out``, ``write_x`` to ``write_z``,
``home_x`` to ``home_z``, ``resp_rdata`` and ``overrun``) and keeps the net whose function, evaluated from the kit's
Liberty functions over 2,000 random register states biased to the edges of each range, equals the detect that the
change needs. A clamp that synthesis folded into the result bits with no such net would end the stage with an error.

==========================  =======================================================================================
Site                        Nets tapped in release 1.3.1
==========================  =======================================================================================
force unit, each lane       per component, the net that is 1 when the product's exponent field is 158 or above
                            (one of the clamp's own gates, fed by bits 30:24 of the product register), and the
                            inverted ``kept`` of the output stage
neighbor accumulator, each  per component, the two clamp selects of the loop stage, one for a result above 2^31 - 1
lane                        and one that is 0 for a result below -2^31 (each drives the 31 result bits), and the
                            inverted ``operand_written``
home accumulator            per component, the clamp select of the home record, and the inverted ``sum_last``
register block              the decodes of the ID and STATUS words, the aligned address, the execute state, the write
                            command and its inverse, the inverted ``command_wdata[3]``, the core reset, and the data
                            nets of ``resp_rdata[3]`` and ``resp_rdata[8]``
==========================  =======================================================================================

The neighbor site taps the single-cycle loop. Its two selects are the outputs of strong gates (``AND2x4``, ``OR2x6``)
that drive 30 loads each, so one more gate input changes their delay by a fraction of a picosecond, and the detect
reaches its spare flop through three spare gates. The run record gives the slack of each tap path at the spare flop's
own clock arrival, with the loop's slack beside it. Of the three attempts that the plan allows for a site (a direct
tap, a tap registered at the site, detects rebuilt from registered operands), the direct tap is the first and
served at every site.

Spares taken
------------

The stage places each gate of the change on the free spare of its type nearest the middle of what it joins: event
flops at the middle of their site's taps, then each gate at the middle of its inputs and loads. The change takes 6 of
the 88 spare flops and 31 spare gates, in 12 groups.

=======================  =====  ===================================================================================
Logic                    Cells  Spare types
=======================  =====  ===================================================================================
force unit, each lane    3      ``NOR3`` of the three detects, ``NOR2`` with the inverted ``kept``, flop
neighbor, each lane      5      ``NOR3`` of the high selects, ``NAND3`` of the low selects with an ``INV``,
                                ``AOI22`` with the inverted ``operand_written``, flop
home accumulator         3      ``NOR3``, ``NOR2`` with the inverted ``sum_last``, flop
event OR                 4      ``NAND3``, ``NAND2``, ``OR2``, and a ``BUFx4`` for the 100 um to the register block
sticky bit               7      ``NAND3`` and ``NAND2`` for the clearing write, three ``NOR2``, a ``NOR2`` with the
                                reset, flop
read data                8      ``NAND2``, ``INV``, ``NOR2`` and ``AND2`` for the read selects, an ``AO21`` before
                                each of ``resp_rdata[3]`` and ``resp_rdata[8]``, ``AND2`` for the ID word
=======================  =====  ===================================================================================

A used spare flop keeps its clock on the ungated tree, its scan input and scan enable, and its output on its chain
net, which also takes the new loads, so that no chain is cut. Only its data input leaves the group's tie. A used gate's
inputs leave the tie and its open output drives a new net. ``resp_rdata[3]`` and ``resp_rdata[8]`` take the output
of their ``AO21`` on their data input, and the ``AO21`` takes the data net that they had.

Routing
-------

The stage destroys the wires of every net that gained or lost a pin (the taps, the ties that lost an input, the new
nets and the two data nets) and routes them again. Every other routed net, clock nets among them, is held: its wire is
detached and stands in as special wiring while the router runs, and is put back after, so that the router can't move
it. The record lists the rerouted nets by class. Every cell stays where it is, no cell is added, removed or resized,
and the fill is the same.

Checks
------

Sign-off judges the ECO's database with its own configuration, which holds release 1.3.1's limits, a frozen table of a
metal-only change against release 1.3.1's final DEF (base layers, ports, pins, their order, the outline and the clock
tree kept, nothing changed in V7 to M9), equivalence of the final netlist with the patched copy's synthesis, and its
comparison with the patched RTL. Its own goals hold the cells added, removed, moved and resized at 0 and bound the
rerouted nets. The project's scripts run on the ECO's database as on release 1.3.1's: the four-state reset simulation
and the neighbor accumulator bench on the patched copy, the scan shift simulation of every chain, the clock and loop
reports, the SLVT share, the floorplan check and the spare strip with the spares that the stage lists as used, the
final netlist's equivalence, the workload run on the routed netlist with both cycle figures, the hold buffer report
and the SRAM hold figure.
