Release 1.5: the register bridge after resets, scan_en timed in shift mode, release 1.4's function in the sources
==================================================================================================================

Release 1.5 is a base-layer release. Its sources carry release 1.4's function (STATUS bit 3, SATURATED, and the metal
revision in the ID) in rtl/, the model, the bench and the cases, where release 1.4 had them as an ECO's patches, and
two repairs of the register bridge's reset handling. Its shift constraints time ``scan_en``, which no mode timed
before. The layout is built anew by the flow from these sources. The runs below are numbered on from run 66. Every
layout run ran at the flow's 8 threads, in the build folder /var/cache/pfe-build-140 of this machine (15 cores), which
started empty.

Faults and their tests
----------------------

Both faults were reproduced on release 1.4's bridge, register block and synchronizer (the sources of 5473d0e) by the
two bench additions below, which pass on the repaired RTL of ff00861 (``make sim``: 13 of 13).

==================  ===========================================================================================
Bench addition      On release 1.4's RTL, and on the repaired RTL
==================  ===========================================================================================
cut trials, at the  48 trials: an APB reset at 0.3, 3.7 and 7.1 ns after each edge of a write and of a read of 7
end of the          cycles, the master driving from that instant an idle bus (``apb_psel`` and ``apb_penable``
apb_reset run       low) that writes ``0xDEADBEEF`` xor the trial number to another window data register; all
                    eight window data registers read back. Release 1.4: 6 checks failed, for example "read cut
                    10.3 ns after its setup edge, WIN_DATA0 reads deadbef4 ... (the idle bus's data)". Repaired:
                    passes, 36 of the 48 trials abandoned by the reset
overlap trials, at  114 trials: both resets for 80 ns, the core reset falling from 12 ns before to 48 ns after the
the end of the      APB reset, and a write to CUTOFF_LO whose setup edge lies one or two APB cycles after the APB
resets_together     reset ends, at three phases. Release 1.4: stopped at 20 failures, the first at a core reset
run                 falling 30 ns after the APB reset: "write of 9171004a ended with PSLVERR, and CUTOFF_LO reads
                    9171004a". Repaired: passes, 72 of the 114 writes ending with PSLVERR and no effect
==================  ===========================================================================================

The second fault had two causes, the bridge's synchronizer of the core reset state cleared by the APB reset and the
register block's request synchronizer held at 0 by the core reset. With the first mended, the second shows at no port
at the specified clocks and reset lengths: the bridge then never raises a request that is still up when the core
leaves a reset of 80 ns, so the wait state's request is low anyway. No test fails on the second cause alone; the
reasoning is the only check of it.

Runs
----

=====  ========  ====================================================================================================
Run    Commit    Change, and what it gave
=====  ========  ====================================================================================================
67     ff00861   the repaired RTL laid out with release 1.3.1's flow settings: 117,076 synthesized cells, 28,490
                 registers. Tree stage setup WNS +17.6 ps at SS, hold +10.0 ps at FF; global route +19.4 ps and
                 +10.1 ps; 0 router markers; the flow took 5 min 4 s. Sign-off's timing groups (``--only``, with the
                 shift constraints of 5409c39, which leave ``scan_en`` free): slack 33 of 36 items, hold in shift mode
                 -222.4 ps at SS, -168.2 ps at TT, -136.3 ps at FF, on 3,715, 3,622 and 3,559 of 89,741 endpoints,
                 every one from ``scan_en`` counted from the APB clock's mean arrival to a core SE pin; corners,
                 parasitics, electrical, exceptions, constrained, clocks and sdc passed
68     5409c39   ``flow/scan_enable.tcl``: the shift constraints' minimum input delays on ``scan_en`` in the repair
                 session, and a chain at its root until the worst hold slack from it is 40 ps: -184.3 ps before, 17
                 buffers, +47.8 ps after. Global route +14.5 ps setup, +9.8 ps hold at FF. ``make signoff`` stopped
                 after its scripts: the clock report failed, 104 sinks of ``clk`` late above 380 ps at SS, up to 384.4
                 ps at lane 1's nbr1 SRAM clock pin and 382.4 ps at flops of lane 0's repulsion delay line
69     6b8db75   the port and root buffers BUFx16f when the tree ends past its late target with no chain: the tree
                 stage's tree from 309.4 to 377.5 ps with BUFx12, 297.7 to 366.1 ps with BUFx16f, 304.7 to 373.7 ps
                 with BUFx24. Routed: 300.2 to 374.6 ps, clock report passes; tree stage +17.5 ps, global route
                 +15.6 ps, detailed route +12.8 ps at SS and +8.9 ps hold at FF, 0 router markers; ``scan_en`` chain
                 of 16 buffers, +42.5 ps. ``make signoff SIGNOFF_ARGS=--record``: every script passed; sign-off
                 failed crossings in shift mode (the reset pins' entry listed func alone), and slack (36 of 36),
                 gatesim, equiv, rtl, mutants, drc, lvs, power and routing passed before the run was stopped to start
                 again with the entry mended (9009767)
=====  ========  ====================================================================================================

Record run
----------

Run 70 is ``make signoff SIGNOFF_ARGS=--record`` at commit c3b911a, on the layout of run 69 (the same layout inputs
since 6b8db75).

::

    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  crossings    10 of 10 items passed, 409 s
    PASS  mutants      2 of 2 items passed, 531 s
    PASS  slack        36 of 36 items passed, 1175 s
    PASS  faults       17 of 17 items passed, 624 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    sign-off and scripts: 0 failed

Every project script before and after sign-off passed: reset and its three broken copies, the neighbor accumulator
bench and its broken copy, the gate monitor and its broken copy, scan and its broken copy, the clock report, loops,
SLVT share, the floorplan check and its broken copy, final equivalence, the spare strip's refusal, the workload run and
its two broken copies, the hold buffer report, the SRAM hold figure and the power unit table with its broken copy. The
run took 56.9 minutes, beside the CI rehearsal (run 71).

============================================  ============================================  ================================================
Figure                                        Run 70                                        Release 1.4 (run 64, ECO)
============================================  ============================================  ================================================
setup, worst, SS                              +21.9 ps func, +302.8 ps shift                +11.8 ps
hold, worst, SS / TT / FF                     +25.6 / +16.0 / +8.7 ps, both modes           +26.4 / +15.4 / +8.8 ps
``scan_en``, shift mode                       29,581 endpoints; setup +3,632.7 ps at SS;    not timed
                                              hold +132.0 / +82.7 / +53.0 ps at SS / TT /
                                              FF
SRAM input pin hold, SS / FF                  +71.6 / +24.3 ps                              +66.5 / +26.2 ps
loops, home / neighbor                        +73.4 / +96.7 ps                              +51.5 / +67.8 ps
clock window at SS                            300.2 to 374.6 ps                             305.2 to 376.8 ps
late skew at SS                               26.9 ps                                       28.6 ps
clock slew at TT                              27.6 ps                                       34.1 ps
power on the streaming window                 100.83 mW                                     99.09 mW
clock network power                           17.28 mW                                      15.8 mW
drop VDD / VSS                                2.01% / 1.59%                                 1.58% / 1.53%
synthesized cells, sign-off's count           117,060                                       117,196 (patched copy)
placed cells                                  136,822                                       134,884
SLVT share                                    17.0%                                         17.2%
coverage, lines / branches                    100% / 98.4%                                  100% / 98.4%
mutants, all / control                        29 of 30 / 20 of 20                           30 of 30 / 20 of 20
faults                                        17 of 17                                      17 of 17
spare groups, cells                           43, 1,204                                     44, 1,232
hold buffers: all, scan, units, SRAM, ports   9,113, 665, 3,017, 3,202, 1,229               8,688, 550, 3,563, 3,285, 1,290 (release 1.3.1)
============================================  ============================================  ================================================

The power rose by 1.7 mW, 1.5 mW of it in the clock network: the new netlist's tree, with BUFx16f at the port and the
root, and 2 fewer spare groups. The drop on VDD rose from 1.58% to 2.01% at the same repair buffer region near
(232.6, 31.6) um, within the 3% limit. The worst setup path is no longer the ECO's path into ``resp_rdata[3]``. The
mutant that survives is the stage gate test enable inverted (Gate monitor, tb/README.rst).

``runs/signoff.csv``'s ``pfe`` rows are this run's; the ``pfe_eco`` rows stay release 1.4's (run 64).

CI rehearsal
------------

Run 71 is ``.ci/run`` (``make test``) on a clean clone of c3b911a with an empty build folder and an empty ``HOME``,
beside run 70: 23 passed, 0 failed, in 40.7 minutes. The clone had no lock folder beside it, so its lock check was
not applicable there.

Release run
-----------

Run 72, the release run on a clean checkout of a02926f with an empty build folder, rebuilt run 70's DEF byte for byte
and gave ``SIGNOFF PASS`` with ``--release`` (30 passed, record 19 of 19). Its hand-off check failed the comparison
with sign-off at ``apb_psel`` setup, a limit of the check's reading of sign-off's table that commit 5785f06 mends; the
views of run 72 then pass the check and its damaged copies fail it (runs/release.rst, Release 1.5).
