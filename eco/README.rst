Release 1.2 ECO
===============

Release 1.2 adds the LAST flag of the force stream to release 1.1.1 as an ECO on its routed database (Bogra-PFE
release 1.2 ECO plan). The committed RTL, model, cases and benches stay release 1.1.1's, so that ``make layout-final``
rebuilds its database, and the change stands here.

==================  ==========================================================================================
File                Content
==================  ==========================================================================================
``rtl.patch``       the drain's records grow to 107 bits with LAST in bit 106, and ``force_data[96]`` is
                    ``front[106]``
``model.patch``     the model sets LAST on each region pair's last neighbor record, and the generator adds the
                    one-lane overrun, an abandoned region pair and the ``last_reset`` case
``bench.patch``     the bench reads the copy's cases, checks LAST on every record, and adds the back-pressure and
                    core reset cases of the design review's LAST rows
``eco.mk``          the copy, its synthesis, the ECO stage, and the project's scripts on the copy and the ECO's
                    database
``copy_design.py``  the copy's design.json, with its paths in the copy
``cone.py``         the new registers and their fan-in cones, from the copy's synthesized netlist, as router
                    commands
``eco.tcl``         the ECO stage on release 1.1.1's final database
``slack_moves.py``  endpoint slacks that moved from release 1.1.1's sign-off run to the ECO's
==================  ==========================================================================================

``make eco-src`` copies the sources to ``build/eco/src``, applies ``rtl.patch`` and then the other patches in name
order, each without offset or fuzz, and writes the copy's cases with its own generator. The copy's cases are never
edited by hand. ``make eco`` synthesizes the copy, copies the new logic into the database and writes the layout's
``eco`` variant (``build/flow/results/asap7/pfe/eco``). ``signoff/pfe_eco.toml`` judges the copy and that database.
The run record is runs/eco.rst.
