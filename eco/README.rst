ECO scripts
===========

Release 1.2 added the LAST flag of the force stream to release 1.1.1 as an ECO on its routed database (Bogra-PFE
release 1.2 ECO plan). From release 1.3 the sources carry LAST, and the layout is built from them, so the patches, the
patched copy, its sign-off configuration and the ECO's make rules have left the tree. The scripts below stay as the
starting point of the next change. They last ran in release 1.2 (run 26 and the release run 27, commit f4ebe08) and
are not run on this release.

==================  ==========================================================================================
File                Content
==================  ==========================================================================================
``cone.py``         the new registers and their fan-in cones, from a patched copy's synthesized netlist, as
                    router commands
``eco.tcl``         the ECO stage on a final database: new cells, scan order, fill, incremental routing
``slack_moves.py``  endpoint slacks that moved from one sign-off run to another
==================  ==========================================================================================

Release 1.2 stays rebuildable from its commit: ``make eco`` on a clean checkout of f4ebe08 rebuilds release 1.1.1's
layout and then the ECO's. The run records are runs/eco.rst and runs/release.rst.

A next change made as an ECO should use the spare cells of release 1.3 rather than new base-layer cells. They are
described in the plan (Spare cells) and the integration notes.
