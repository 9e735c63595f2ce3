Release 1.0
===========

Release 1.0 is commit 8e389e1. A clean checkout of it, with an empty build folder, ran once::

    make signoff SIGNOFF_ARGS=--release && make handoff && make handoff-check && make handoff-check-broken

``--release`` applies the release bars, under which nothing may stand open, and signoff/pending was empty. The run
took 42 minutes, while a CI rehearsal of the same commit ran beside it: 36.5 minutes to the sign-off verdict, 2.5
minutes for the views and 2.5 minutes for both checks. The layout is run 13's, rebuilt from
the sources.

Sign-off
--------

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS hold slack at every macro input pin at least 15 ps
    sign-off and scripts: 0 failed

The record check compared the run's figures with ``runs/signoff.csv``, written by the sign-off run of commit
32e3199 on the same layout. No figure moved: every figure of the report equals that run's, except the RTL
simulation's wall time, 37.4 s against 31.8 s, which the machine's load sets. The files of the layout are the same
at every stage, since the flow runs at a fixed thread count.

=====================  ===============  ===============
Figure                 signoff.csv      Release run
=====================  ===============  ===============
setup slack            +23.169 ps       +23.169 ps
hold slack             +8.983 ps        +8.983 ps
power on the workload  122.598 mW       122.598 mW
cell area              21,578 um2       21,578 um2
wire length            836,699 um       836,699 um
synthesized cells      116,490          116,490
pair_cycles            32,768           32,768
region_cycles          33,337           33,337
=====================  ===============  ===============

Hand-off views
--------------

The manifest names commit 8e389e1 with a clean work tree and the sign-off run above. The views and the first 12
digits of their sha256:

========================  ============
File                      sha256
========================  ============
``pfe.gds``               0800813b28d4
``pfe.lef``               62cf59650014
``pfe.v``                 63aeacaf6863
``pfe_physical.v``        d8f8129901a0
``pfe_func_ss.lib``       b3436396c2f1
``pfe_func_ff.lib``       d5161c686366
``pfe_ss.spef``           1c6b5a4c12ff
``pfe_ff.spef``           d24b5e2d73a8
``pfe_func.sdc``          320bceccbfd1
``pfe_shift.sdc``         3b31e30ae8df
``signoff_figures.json``  fedbaf6f2800
========================  ============

The check passed every item. Its timing lines::

    PASS  timing ss                708 port checks within 3 ps of the router's flat run, largest +1.5 ps at scan_in[6] hold
    PASS  timing ff                708 port checks within 3 ps of the router's flat run, largest +1.1 ps at scan_in[6] hold
    PASS  sign-off timing ss       708 port checks within 16 ps of sign-off, largest +13.9 ps at scan_in[6] hold
    PASS  sign-off timing ff       708 port checks within 16 ps of sign-off, largest +7.7 ps at scan_in[6] hold

The models give the clock insertion at a sharp edge as 308.2 to 342.6 ps at SS and 174.3 to 203.0 ps at FF for
``clk``. ``rst_n`` and ``apb_rst_n`` carry no arc and are not compared, since the constraints bound them by a maximum
delay that the model writer does not keep. Both damaged copies failed as they must: the abstract without
``force_ready`` in ``lef pins`` and ``abstract and wrapper``, and the SS model with that port's setup raised by 40 ps
in both timing comparisons (−39.2 ps against the router, −35.8 ps against sign-off).

The CI rehearsal of the same commit, ``.ci/run`` on a clean clone with an empty ``HOME``, ended with 19 passed, 0
failed, in 14.7 minutes.
