ECO
===

The files here are release 1.4's ECO and run at commit 3751613, where the Makefile includes ``eco.mk``. Release 1.4's
function now stands in the sources themselves, so they are outside the build and CI: the patches no longer apply to
rtl/, model/ and tb/, and the faults of the change stand in tests/faults/ against the sources. The text below describes
them as they ran.

Release 1.4 adds STATUS bit 3 (SATURATED) and the metal revision in the ID to release 1.3.1 as a change in the metal
and via layers alone, on the spare cells of its routed database (Bogra-PFE release 1.4 ECO plan). The committed RTL,
model, cases and benches stay release 1.3.1's, so that ``make layout-final`` still makes its database byte for byte.
The change stands in the patches below, which ``make eco-src`` applies to a copy of the sources in build/eco/src, in
the order given, each without offset or fuzz. The copy's cases are written by its own, patched generator.

==================  ==========================================================================================
File                Content
==================  ==========================================================================================
``rtl.patch``       the five event registers, the sticky bit and the ID's revision
``model.patch``     the reference model and its case generator
``bench.patch``     the testbench's checks and cases of the flag and the ID
``faults/``         deliberate bugs in the patched copy, planted by the ECO's sign-off (now tests/faults/)
``eco.mk``          the rules of the patched copy and of the ECO stage, included by the Makefile
``copy_design.py``  the copy's design description, with its files in build/eco/src
``taps.py``         the nets that the change taps and the spares that it takes, from the released netlist and DEF
``eco.tcl``         the ECO stage on release 1.3.1's final database: the spares rewired, the touched nets routed
``slack_moves.py``  endpoint slacks that moved from one sign-off run to another
==================  ==========================================================================================

``make eco`` runs the stage in the layout's eco variant, and ``make eco-taps`` writes the tap record
(build/eco/taps.json) and the router commands (build/eco/cells.tcl) alone. The ECO's sign-off configuration is
signoff/pfe_eco.toml, and ``make signoff`` signs off release 1.3.1 and then the ECO. The run record is
runs/release_1_4.rst.

Release 1.2, the LAST flag made as an ECO with new cells on release 1.1.1, stays rebuildable from its commit f4ebe08.
