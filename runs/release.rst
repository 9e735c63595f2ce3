Releases
========

Release 1.2
-----------

Release 1.2 is commit f4ebe08. It adds the LAST flag of the force stream as an ECO on release 1.1.1's routed database
(eco.rst). A clean checkout of it, with an empty build folder, ran once on this machine (15 cores, the router at 8
threads)::

    make signoff SIGNOFF_ARGS=--release && make handoff && make handoff-check && make handoff-check-broken

signoff/pending was empty. The run took 84.7 minutes in all: 78.2 for ``make signoff``, which rebuilt and signed off
release 1.1.1's layout, built the ECO on it and signed that off, 51 s for the views, 95 s for their check and 243 s for
the damaged copies. Release 1.1.1's 6_final.def equals run 22's byte for byte, and the ECO's 6_final.def equals run
26's byte for byte.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    sign-off and scripts: 0 failed
    hand-off check: 0 failed
    lef-pin: the check fails as it should
    lib-setup: the check fails as it should
    lib-reset: the check fails as it should

The record checks compared both runs' figures with ``signoff.csv``, whose ``pfe`` rows come from run 22 and ``pfe_eco``
rows from run 26. The views come from the ECO's database. The manifest names commit f4ebe08 (clean work tree) and
release 1.1.1's final database as the ECO's start, with its sha256, and the timing models carry the clock-to-output
arc at ``force_data[96]``. The check read 23 files, timed 712 port checks within 3 ps of the router's flat run and
within 16 ps of the ECO's sign-off, and found the sign-off figures as in the ECO's report.

Release 1.1.1
-------------

Release 1.1.1 is commit 3b393ac. It judges power and drop on the workload's streaming window, with the bench's two
window figures, the power goal restated on the window (192 mW), and release 1.1's layout unchanged (power.rst,
Streaming window). A clean checkout of it, with an empty build folder, ran once on this machine (15 cores, the router
at 8 threads)::

    make signoff SIGNOFF_ARGS=--release && make handoff && make handoff-check && make handoff-check-broken

signoff/pending was empty. The run took 42.4 minutes in all, while a rebuild of release 1.1's layout and then a CI
rehearsal of the same commit ran beside it. The layout is run 18's, rebuilt from the sources: its 6_final.def equals
run 18's and run 22's byte for byte.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS hold slack at every macro input pin at least 15 ps
    sign-off and scripts: 0 failed

The record check compared the run's figures with ``signoff.csv``, written by run 22's sign-off at commit 9ad232b. Of
the report's 100 figures none moved, except the RTL simulation's wall time, 52.9 s against 39.4 s, which the machine's
load sets.

========================  ===============  ===============  ===============
Figure                    Release 1.1      signoff.csv      Release run
========================  ===============  ===============  ===============
setup slack               +22.058 ps       +22.058 ps       +22.058 ps
hold slack                +8.442 ps        +8.442 ps        +8.442 ps
power, streaming window   (97.238 mW,      97.238 mW        97.238 mW
                          run 20)
power, whole-run average  67.703 mW        (67.703 mW,      .
                                           run 18)
drop VDD, window          (1.681%,         1.681%           1.681%
                          run 20)
stream_start_ns           .                112,462          112,462
stream_end_ns             .                207,949          207,949
cell area                 21,772 um2       21,772 um2       21,772 um2
wire length               882,171 um       882,171 um       882,171 um
synthesized cells         116,857          116,857          116,857
pair_cycles               32,768           32,768           32,768
region_cycles             33,337           33,337           33,337
========================  ===============  ===============  ===============

The manifest names commit 3b393ac with a clean work tree and, as its run, the folder of final results. The views, the
first 12 digits of their sha256, and whether each is byte for byte release 1.1's:

========================  ============  ==========================================================================
File                      sha256        Against release 1.1
========================  ============  ==========================================================================
``pfe.gds``               1b711ca12942  differs only in the date fields of the library and structure headers (199
                                        records); every other record is release 1.1's
``pfe.lef``               8bb50192e9fb  the same
``pfe.v``                 07c8cf2bff94  the same
``pfe_physical.v``        37032f85882b  the same
``pfe_func_ss.lib``       c70afe1a5212  the same
``pfe_func_ff.lib``       7cfb993f1fd5  the same
``pfe_ss.spef``           9ea9b574e380  the same
``pfe_ff.spef``           836f09207b2c  the same
``pfe_func.sdc``          320bceccbfd1  the same
``pfe_shift.sdc``         3b31e30ae8df  the same
``signoff_figures.json``  5dd8ea1bac5c  differs: power and drop on the window, the window figures, wall time
========================  ============  ==========================================================================

The check passed every item, with the same model and timing lines as release 1.1's::

    PASS  timing ss                710 port checks within 3 ps of the router's flat run, largest +1.4 ps at apb_pwdata[16] hold
    PASS  timing ff                710 port checks within 3 ps of the router's flat run, largest +0.7 ps at apb_pwdata[16] hold
    PASS  sign-off timing ss       710 port checks within 16 ps of sign-off, largest -14.7 ps at part_ready setup
    PASS  sign-off timing ff       710 port checks within 16 ps of sign-off, largest -8.9 ps at scan_out[3] hold

The three damaged copies failed as they must, as in release 1.1.

The CI rehearsal of the same commit, ``.ci/run`` on a clean clone with an empty ``HOME``, ended with 21 passed, 0
failed, in 16.0 minutes.

Releases 1.0 and 1.1 rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same session, ``make layout-final`` on a clean checkout of each earlier release with an empty build folder:
release 1.1 (7896271) in 3.5 minutes, whose final netlist and DEF are byte for byte run 18's, and release 1.0 (8e389e1,
with the window patch of run 21, which no layout step reads) in 3.4 minutes, whose DEF is byte for byte run 13's.
Neither release's whole sign-off was rerun.

Release 1.1
-----------

Release 1.1 is commit 7896271. It holds the power recovery of runs 15 to 18 (power.rst) and the timing models with
reset arcs and derated outputs. A clean checkout of it, with an empty build folder, ran once on this machine (15
cores, the router at 8 threads)::

    make signoff SIGNOFF_ARGS=--release && make handoff && make handoff-check && make handoff-check-broken

signoff/pending was empty. The run took 39.0 minutes in all, while a CI rehearsal of the same commit ran beside it.
The layout is run 18's, rebuilt from the sources.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS hold slack at every macro input pin at least 15 ps
    sign-off and scripts: 0 failed

The record check compared the run's figures with ``signoff.csv``, written by run 18's sign-off at commit 5c2f667.
Of the report's 94 figures none moved, except the RTL simulation's wall time, 33.5 s against 43.5 s, which the
machine's load sets.

=====================  ===============  ===============  ===============
Figure                 Release 1.0      signoff.csv      Release run
=====================  ===============  ===============  ===============
setup slack            +23.169 ps       +22.058 ps       +22.058 ps
hold slack             +8.983 ps        +8.442 ps        +8.442 ps
power on the workload  122.598 mW       67.703 mW        67.703 mW
cell area              21,578 um2       21,772 um2       21,772 um2
wire length            836,699 um       882,171 um       882,171 um
synthesized cells      116,490          116,857          116,857
pair_cycles            32,768           32,768           32,768
region_cycles          33,337           33,337           33,337
=====================  ===============  ===============  ===============

The manifest names commit 7896271 with a clean work tree and, as its run, the folder of final results, since
``HANDOFF_RUN`` was not given. The views and the first 12 digits of their sha256:

========================  ============
File                      sha256
========================  ============
``pfe.gds``               189055af6424
``pfe.lef``               8bb50192e9fb
``pfe.v``                 07c8cf2bff94
``pfe_physical.v``        37032f85882b
``pfe_func_ss.lib``       c70afe1a5212
``pfe_func_ff.lib``       7cfb993f1fd5
``pfe_ss.spef``           9ea9b574e380
``pfe_ff.spef``           836f09207b2c
``pfe_func.sdc``          320bceccbfd1
``pfe_shift.sdc``         3b31e30ae8df
``signoff_figures.json``  6a963ce1a959
========================  ============

The check passed every item. Its model and timing lines::

    PASS  liberty ss arcs          clocks apb_clk clk with insertion (clk 289.4 to 354.4 ps, apb_clk 69.5 to 81.0 ps at a sharp edge), setup and hold at 196 of 199 inputs, setup alone at rst_n against clk and apb_rst_n against apb_clk, clock arcs at 158 of 180 outputs; none at scan_en (held) and 22 tied outputs
    PASS  timing ss                710 port checks within 3 ps of the router's flat run, largest +1.4 ps at apb_pwdata[16] hold
    PASS  timing ff                710 port checks within 3 ps of the router's flat run, largest +0.7 ps at apb_pwdata[16] hold
    PASS  sign-off timing ss       710 port checks within 16 ps of sign-off, largest -14.7 ps at part_ready setup
    PASS  sign-off timing ff       710 port checks within 16 ps of sign-off, largest -8.9 ps at scan_out[3] hold

The three damaged copies failed as they must: the abstract without ``force_ready`` (``lef pins``, ``abstract and
wrapper``), the SS model with that port's setup raised by 40 ps (−39.4 ps against the router, −37.2 ps against
sign-off), and the SS model without the setup arc at ``rst_n`` (``liberty ss arcs``, and +45.3 ps and +52.3 ps in the
timing comparisons).

The CI rehearsal of the same commit, ``.ci/run`` on a clean clone with an empty ``HOME``, ended with 21 passed, 0
failed, in 16.7 minutes.

Release 1.0 rebuilt
~~~~~~~~~~~~~~~~~~~

A clean checkout of release 1.0 (8e389e1) with an empty build folder ran ``make layout-final`` on this machine in 4.1
minutes. Its final netlist and DEF are byte for byte those of run 13. The whole sign-off of that commit was not rerun
here.

Release 1.0
-----------

Release 1.0 is commit 8e389e1. A clean checkout of it, with an empty build folder, ran once::

    make signoff SIGNOFF_ARGS=--release && make handoff && make handoff-check && make handoff-check-broken

``--release`` applies the release bars, under which nothing may stand open, and signoff/pending was empty. The run
took 42 minutes, while a CI rehearsal of the same commit ran beside it: 36.5 minutes to the sign-off verdict, 2.5
minutes for the views and 2.5 minutes for both checks. The layout is run 13's, rebuilt from
the sources.

Sign-off
~~~~~~~~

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
~~~~~~~~~~~~~~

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
