Releases
========

Release 1.5
-----------

Release 1.5 is commit a02926f (tag ``release-1.5``), whose later commits mend the hand-off check and add records and
documents (release_1_5.rst). It is a base-layer release: release 1.4's function in the sources, the register bridge's
reset repairs, ``scan_en`` timed in shift mode. signoff/pending is empty, so the run went with ``--release``. Run 72
is a clean clone of a02926f beside the lock folder, with an empty build folder, on this machine (15 cores, the router
at 8 threads)::

    make signoff SIGNOFF_ARGS=--release && make handoff HANDOFF_RUN=72 && make handoff-check HANDOFF_RUN=72
    make handoff-check-broken HANDOFF_RUN=72

``make signoff`` rebuilt the layout from the sources (its ``6_final.def`` equals run 70's byte for byte, sha256
6766ddb294837815...), ran every project script with none failing and signed it off in about 55 minutes::

    PASS  faults       17 of 17 items passed, 434 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    sign-off and scripts: 0 failed

The record check compared the run's figures with ``signoff.csv``, written by run 70, and passed 19 of 19.

The hand-off check then failed two items, its own comparison with sign-off's port slacks at ``apb_psel`` setup,
-124.9 ps at SS and -71.6 ps at FF, every other port within 16 ps and the models within 1.3 ps of the router's flat
run. ``apb_psel`` now reaches the bridge's command word load enables through the same gate as ``apb_penable``, and
sign-off's timing table holds each endpoint's worst path only, which there starts at ``apb_penable``, so the check
took ``apb_psel``'s minimum over its own rows elsewhere (5.181 ns at ``u_apb.state[1]``) for its worst. Commit 5785f06
has the router's flat port timing write each port's far endpoint, and the check compare an input that lies below its
own rows with sign-off's worst at that endpoint. The same clone was brought to 5785f06, which changes only the two
scripts of the check, and the views and checks were run again on run 72's layout and sign-off folder::

    make handoff HANDOFF_RUN=72 && make handoff-check HANDOFF_RUN=72 && make handoff-check-broken HANDOFF_RUN=72

::

    PASS  timing ss                712 port checks within 3 ps of the router's flat run, largest +1.3 ps at apb_pwdata[28] setup
    PASS  timing ff                712 port checks within 3 ps of the router's flat run, largest +0.8 ps at apb_pslverr hold
          ss apb_psel setup: sign-off's table lists its worst endpoint u_apb.req_wdata[19]$_DFFE_PP_/D from apb_penable (5059.6 ps), below its own rows (5181.3 ps); compared with that
    PASS  sign-off timing ss       667 port checks within 16 ps of sign-off, largest +7.5 ps at scan_in[13] hold
          ff apb_psel setup: sign-off's table lists its worst endpoint u_apb.req_wdata[19]$_DFFE_PP_/D from apb_penable (5251.0 ps), below its own rows (5321.4 ps); compared with that
    PASS  sign-off timing ff       667 port checks within 16 ps of sign-off, largest -4.2 ps at scan_in[3] setup
    hand-off check: 0 failed
    lef-pin: the check fails as it should
    lib-setup: the check fails as it should
    lib-reset: the check fails as it should

The manifest names commit 5785f06 with a clean work tree and run 72; sign-off ran at a02926f, whose layout inputs and
constraints 5785f06 leaves as they are. The views come from the layout that the flow builds from the sources, so all
of them differ from release 1.4's, the LEF too (the pin placer placed the pins anew). The first 12 digits of their
sha256:

========================  ============
File                      sha256
========================  ============
``pfe.gds``               33f5fc0992ac
``pfe.lef``               4a3116000800
``pfe.v``                 c0540e4e5ab3
``pfe_physical.v``        99d219c6c30a
``pfe_func_ss.lib``       ce58656e7240
``pfe_func_ff.lib``       4fb45a0acf31
``pfe_ss.spef``           c531d88935b1
``pfe_ff.spef``           af4409465409
========================  ============

Release 1.4
-----------

Release 1.4 is commit bfa6b2f (tag ``release-1.4``), whose later commits add records and documents
(release_1_4.rst). It adds STATUS bit 3 (SATURATED) and the metal revision in the ID to release 1.3.1 as an ECO on its
spare cells, in metal alone. signoff/pending is empty, so the run went with ``--release``. Run 65 is a clean checkout
of bfa6b2f with an empty build folder, on this machine (15 cores, the router at 8 threads), beside the CI rehearsal of
the same commit (run 66)::

    make signoff SIGNOFF_ARGS=--release && make handoff HANDOFF_RUN=65 && make handoff-check HANDOFF_RUN=65
    make handoff-check-broken HANDOFF_RUN=65

``make signoff`` rebuilt release 1.3.1's layout from the sources (its ``6_final.def`` equals runs 58, 59 and 64's byte
for byte, sha256 a540c3a7af596ab2...), signed it off (``SIGNOFF PASS pfe``, 30 passed, lock 3 of 3, record 19 of 19),
built the ECO on it (its ``6_final.def`` equals run 64's byte for byte, sha256 8e00a839a7d22a90...) and ran every
project script on both with none failing. Its ECO sign-off then failed one check, not on the design: 45 minutes in,
the disk filled while sign-off's faults check planted the faults in copies of the project and its build, and a copy's
bench stopped with "No space left on device" (faults: 7 of 8 items, the missing report named). The machine held two
CI clones and three earlier build folders beside the run; these were removed, which left 60 GB free, and the ECO's
sign-off and the scripts after it were run again in the same folder with the commands that ``make signoff`` gives
them, then the hand-off. The first pass took about 103 minutes to that point; the second about 43 minutes for sign-off and
its scripts, 6 for the views and their check and 10 for the damaged copies, read from its files' times::

    signoff run signoff/pfe_eco.toml --release
    make eco-macro-hold eco-power-units eco-power-units-broken eco-slack-moves

::

    SIGNOFF PASS pfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       17 of 17 items passed, 430 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfe_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS hold slack at every macro input pin at least 15 ps
    endpoints compared: 723804, moved by more than 5 ps: 10057 (10013 outside the ECO's own endpoints)
    PASS  timing ss                712 port checks within 3 ps of the router's flat run, largest +1.7 ps at scan_in[4] hold
    PASS  timing ff                712 port checks within 3 ps of the router's flat run, largest +1.1 ps at scan_in[4] hold
    PASS  sign-off timing ss       712 port checks within 16 ps of sign-off, largest +6.0 ps at scan_in[4] hold
    PASS  sign-off timing ff       712 port checks within 16 ps of sign-off, largest +5.6 ps at scan_in[4] hold
    hand-off check: 0 failed
    lef-pin: the check fails as it should
    lib-setup: the check fails as it should
    lib-reset: the check fails as it should

The record check compared both runs' figures with ``signoff.csv``, written by run 64, and passed 19 of 19 each. The
manifest names commit bfa6b2f with a clean work tree, run 65, and release 1.3.1's final database as the ECO's start
(sha256 8b19499b6b10...). The views come from the ECO's final database. ``pfe.lef`` equals release 1.3.1's (run 60)
byte for byte, since the ECO kept every base layer, pin and blockage; the GDS, netlists, parasitics and models differ.
The first 12 digits of their sha256:

========================  ============
File                      sha256
========================  ============
``pfe.gds``               52f8b71ea88b
``pfe.lef``               ce40f6c5d45b
``pfe.v``                 03f346fdae13
``pfe_physical.v``        9ef6c0411c9f
``pfe_func_ss.lib``       32b44862b03e
``pfe_func_ff.lib``       9400774d01a9
``pfe_ss.spef``           e36f05451f1b
``pfe_ff.spef``           f9b51fdd034e
``pfe_func.sdc``          320bceccbfd1
``pfe_shift.sdc``         3b31e30ae8df
``signoff_figures.json``  98243101342a
========================  ============

The CI rehearsal of the same commit (run 66), ``.ci/run`` on a clean clone with an empty ``HOME``, ended with 31
passed, 0 failed, in 36.4 minutes beside run 65.

Release 1.3.1
-------------

Release 1.3.1 is commit 3b333a8 (tag ``release-1.3.1``), whose layout inputs are those of 3fa7cbd and whose later
commits added the records (release_1_3_1.rst). It brings release 1.3 to sign-off: spare flops on the ungated clock,
the hand-off check counting port budgets as sign-off does, and gate copies in 48 um tiles. signoff/pending is empty, so
the run went with ``--release``. Run 60 is a clean checkout of 3b333a8 with an empty build folder, on this machine (15
cores, the router at 8 threads)::

    make signoff SIGNOFF_ARGS=--release && make handoff HANDOFF_RUN=60 && make handoff-check HANDOFF_RUN=60
    make handoff-check-broken HANDOFF_RUN=60

``make signoff`` took 46.4 minutes, ``make handoff`` and ``make handoff-check`` 5.3 minutes, and the damaged copies
13.3 minutes more: 65 minutes in all.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS hold slack at every macro input pin at least 15 ps
    sign-off and scripts: 0 failed
    PASS  timing ss                712 port checks within 3 ps of the router's flat run, largest +1.7 ps at scan_in[4] hold
    PASS  timing ff                712 port checks within 3 ps of the router's flat run, largest +1.2 ps at scan_in[4] hold
    PASS  sign-off timing ss       712 port checks within 16 ps of sign-off, largest +7.1 ps at scan_in[4] hold
    PASS  sign-off timing ff       712 port checks within 16 ps of sign-off, largest +4.9 ps at scan_in[4] hold
    hand-off check: 0 failed
    lef-pin: the check fails as it should
    lib-setup: the check fails as it should
    lib-reset: the check fails as it should

The layout's ``6_final.def`` equals runs 58 and 59's byte for byte (sha256 a540c3a7af596ab2...). The record check
compared the run's figures with ``signoff.csv``, written by run 59, and passed 19 of 19. Every project script beside
sign-off passed. The hand-off check passed every item; against sign-off the models lie within 7.1 ps at SS and 4.9 ps
at FF, counting each budget as sign-off does (release_1_3_1.rst, Timing models). The damaged copy with a setup table
40 ps larger failed both comparisons, against the router's flat run (-39.4 ps) and against sign-off (-41.1 ps at
``force_ready`` setup), as the broken-copy target now requires.

The manifest names commit 3b333a8 with a clean work tree and run 60. The views come from release 1.3.1's final
database, spare cells included, and the first 12 digits of their sha256 are:

========================  ============
File                      sha256
========================  ============
``pfe.gds``               908a18685263
``pfe.lef``               ce40f6c5d45b
``pfe.v``                 5802defa8359
``pfe_physical.v``        70c764c1dca1
``pfe_func_ss.lib``       425ec9e35afd
``pfe_func_ff.lib``       c56aa6d66d58
``pfe_ss.spef``           656087301506
``pfe_ff.spef``           9f041463eb88
``pfe_func.sdc``          320bceccbfd1
``pfe_shift.sdc``         3b31e30ae8df
``signoff_figures.json``  5629af149227
========================  ============

Release 1.3 (below) is not signed off. Its pending row named a limitation of sign-off's equivalence check; the cause
was the spare flops' own clocking, which release 1.3.1 changed, and its hand-off miss at SS was the check's count of
the port budgets, which release 1.3.1's check mends.

Release 1.3
-----------

Release 1.3 is commit c0a46bb (tag ``release-1.3``). It takes LAST into the sources, carries 44 groups of spare cells
and recovers hold buffers at their cause (release_1_3.rst). signoff/pending lists one item, sign-off's equivalence
check with a 'tool:' reason, so the run went without ``--release``. Run 45 is a clean checkout of c0a46bb with an
empty build folder, on this machine (15 cores, the router at 8 threads, the run held to 7 of the cores)::

    make signoff && make handoff HANDOFF_RUN=45 && make handoff-check HANDOFF_RUN=45 && make handoff-check-broken HANDOFF_RUN=45

The chain took 97.7 minutes up to the hand-off check, which failed one item and so stopped it before the damaged
copies; ``make handoff-check-broken HANDOFF_RUN=45`` then ran on its own in the same checkout in 11.3 minutes.

::

    PASS  lock         3 of 3 items passed, 0 s
    ERROR equiv        5 of 6 items passed
            error registers: 13 of 28558 registers' next states are undecided: spare_c1_r2_a_flop_1, ... [open: tool: ...]
    PASS  faults       8 of 8 items passed, 447 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN pfe (not signed off): 29 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels
    PASS hold slack at every macro input pin at least 15 ps
    sign-off and scripts: 0 failed
    PASS  timing ss                712 port checks within 3 ps of the router's flat run, largest +1.7 ps at scan_in[4] hold
    PASS  timing ff                712 port checks within 3 ps of the router's flat run, largest +1.2 ps at scan_in[4] hold
    FAIL  sign-off timing ss       712 port checks within 16 ps of sign-off, largest -22.3 ps at force_data[22] setup, 216 outside
    PASS  sign-off timing ff       712 port checks within 16 ps of sign-off, largest -10.3 ps at scan_out[3] hold
    hand-off check: 1 failed (sign-off timing ss)
    lef-pin: the check fails as it should
    lib-setup: the check fails as it should
    lib-reset: the check fails as it should

The layout's ``6_final.def`` equals run 44's byte for byte (sha256 109fb3ae...). The record check compared the run's
figures with ``signoff.csv``, written by run 44: of the report's 100 figures only the RTL simulation's wall time moved
(36.9 s against 45.3 s). Every project script beside sign-off passed, the power unit table with the spares as a unit
of their own among them.

The manifest names commit c0a46bb with a clean work tree and run 45. The views come from release 1.3's final
database, spare cells included, and the first 12 digits of their sha256 are:

========================  ============
File                      sha256
========================  ============
``pfe.gds``               1ad322510d9d
``pfe.lef``               b3813986350b
``pfe.v``                 a1254779f5c3
``pfe_physical.v``        f845a855e36e
``pfe_func_ss.lib``       2794803fc781
``pfe_func_ff.lib``       9a2dd9285c48
``pfe_ss.spef``           23c5d7d3a0a7
``pfe_ff.spef``           20d99671d0c0
``pfe_func.sdc``          320bceccbfd1
``pfe_shift.sdc``         3b31e30ae8df
``signoff_figures.json``  bf35c4f0409c
========================  ============

The hand-off check passed every item but one. The models agree with the router's flat run within 1.7 ps at all 712
port checks at both corners, and with sign-off at FF within 10.3 ps. Against sign-off at SS, 216 checks lie outside
the 16 ps: all are outputs (197 at ``force_data``, 17 at ``scan_out``, 2 at ``force_valid``), from -16.9 to -22.3 ps,
the model's slack below sign-off's at each, in setup and in hold. At those outputs the router's flat slack lies about
48 ps below sign-off's (81.2 against 129.4 ps at ``force_data[22]`` setup), which the check's shift by the reference
register's midway latency and its credit for the shared clock path do not take up. Sign-off's constraints name another
reference register near the mean arrival (``g_lane[1].u_lane.u_repulsion.g_fs_delay[21].held[15]``) than the router's
run (``g_lane[1].u_lane.species_words[72]``); the router's flat run with sign-off's register in the written budgets
gave 81.5 ps at ``force_data[22]`` setup, so the register is not the cause. The cause was not found in this release.
The check is left as it is, and the item stands as a miss in the README.

A first attempt at this run, on a clean checkout of 93ce47a (the same layout inputs and scripts), had no lock folder
beside its checkout, so sign-off had no lock to compare (``N/A lock``); it ended the same way
(``SIGNOFF OPEN``, the same hand-off check item failing), and run 45 was started again from c0a46bb with the lock in
its place.

The CI rehearsal of 93ce47a, ``.ci/run`` on a clean clone with an empty ``HOME``, ended with 21 passed, 0 failed, in
18.0 minutes; the later commits up to c0a46bb change the pending row's wording and documents only.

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
