Release 1.4: SATURATED and the metal revision, made in metal on release 1.3.1's spares
=======================================================================================

Release 1.4 adds STATUS bit 3 (SATURATED) and the metal revision in ID bits 15:8 to release 1.3.1 as an ECO on its
spare cells, with every base layer kept (Bogra-PFE release 1.4 ECO plan). The runs below are numbered on from run 60.
The ECO runs on release 1.3.1's final database as ``make layout-final`` writes it, in the build folder of release
1.3.1's record run (run 59, commit 3fa7cbd), whose layout inputs no later commit changed.

Taps
----

``make eco-taps`` (eco/taps.py) found every tap by tracing back from the registers that its site loads, and kept the
net whose function, from the kit's Liberty functions over 2,000 random register states, is the detect. No site needed a
second attempt: each detect is the output of a gate that the clamp already had.

===========================  ========================================  =========================================
Site                         Net and its driver (release 1.3.1)        Function
===========================  ========================================  =========================================
force unit, lane 0           ``_075336_`` NOR2, ``_036116_`` NOR2,     exponent field of x, y, z at 158 or
                             ``_076327_`` (x, y, z)                    above; ``kept_pipe[38]`` QN for ``kept``
force unit, lane 1           ``_069091_``, ``_035338_``, ``_090035_``  the same; ``kept_pipe[38]`` QN
neighbor accumulator,        ``_119915_`` AND2x4, ``_089457_``         result above 2^31 - 1 (x, y, z)
lane 0                       AND3x2, ``_105445_`` AND2x4
                             ``_119918_`` OR2x6, ``_089459_`` OR3x4,   0 for a result below -2^31 (x, y, z);
                             ``_105447_`` OR2x4                        ``operand_written`` QN
neighbor accumulator,        ``_115331_``, ``_119717_``, ``_069792_``  result above 2^31 - 1
lane 1                       ``_115356_``, ``_119715_``, ``_069793_``  0 for a result below -2^31;
                                                                       ``operand_written`` QN
home accumulator             ``_094238_`` OR5x1, ``_034605_``          a component's sum outside the 32-bit
                             AO221x1, ``_040005_`` AO221x1             range; ``sum_last`` QN
register block               ``_096780_``, ``_096768_``, ``_078485_``  ID word, STATUS word, aligned, execute
                             ``_073661_``, ``_042858_``, ``_028106_``  state, write command and its inverse,
                             ``_042560_``, ``_028111_``                ``command_wdata[3]``, core reset
===========================  ========================================  =========================================

The change takes 6 spare flops and 31 spare gates in 12 groups (``spare_c3_r2_a``, ``c4_r2_a``, ``c4_r3_a``,
``c4_r3_b``, ``c5_r2_a``, ``c6_r1_a``, ``c6_r2_a``, ``c6_r3_a``, ``c7_r1_a``, ``c7_r1_c``, ``c7_r2_c``, ``c7_r3_a``):

=============================================  =========================
Register                                       Spare flop
=============================================  =========================
``g_lane[0].u_lane.u_force.saturate_event``    ``spare_c7_r1_a_flop_0``
``g_lane[1].u_lane.u_force.saturate_event``    ``spare_c7_r2_c_flop_0``
``g_lane[0].u_nacc.saturate_event``            ``spare_c6_r1_a_flop_0``
``g_lane[1].u_nacc.saturate_event``            ``spare_c6_r3_a_flop_0``
``u_hacc.saturate_event``                      ``spare_c6_r2_a_flop_0``
``u_regs.saturated``                           ``spare_c4_r2_a_flop_1``
=============================================  =========================

Tap timing
----------

Each tap path ends at its spare flop, whose clock arrival the frozen tree fixes, and sign-off's timing takes that
arrival with the locked constraints. Slack of the worst path into each new register and into the two read data
bits that the change rewired, from sign-off's timing tables of run 61 (ps):

=====================================  ===================================================  ========  ========
Endpoint                               Worst setup path starts at                           Setup SS  Hold FF
=====================================  ===================================================  ========  ========
force unit, lane 0 event               ``product[24]`` of component x                       +340.9    +30.4
force unit, lane 1 event               ``product[25]`` of component x                       +294.9    +24.4
neighbor accumulator, lane 0 event     ``operand_forward[1]``                               +61.9     +24.9
neighbor accumulator, lane 1 event     ``operand_forward[0]``                               +37.9     +30.6
home accumulator event                 ``sum_x[47]``                                        +274.9    +27.6
SATURATED                              ``command_addr[2]``                                  +55.1     +29.1
``resp_rdata[3]``                      ``command_addr[6]``                                  +11.8     +70.1
``resp_rdata[8]``                      ``command_addr[10]``                                 +97.8     +49.7
=====================================  ===================================================  ========  ========

The neighbor loop, which the neighbor taps load, kept +67.8 ps (+68.1 ps in release 1.3.1), and the home loop +51.5
ps (+51.4 ps), by ``make eco-loops``. The taps were found before the patch was written; their timing was measured on
the ECO's layout of run 61 and not estimated beforehand, and every site met it with the direct tap.

Runs
----

=====  ========  ====================================================================================================
Run    Commit    Change, and what it gave
=====  ========  ====================================================================================================
61     f6ce64c   the ECO stage (``make eco``) on release 1.3.1's database, in 52 s at 8 threads: 37 spares used, 103
                 nets touched and rerouted with 143,906 nets held, 2,407 um of new wire, the router's last iteration at
                 0 violations. The first try stopped at once: the spares are dont_touch, and the stage now lifts that
                 for the spares that it rewires. Sign-off ``--only frozen,routing,antenna,placement``: frozen 10 of 10
                 (0 changes in base layers, ports, pins, pin order, outline, clock tree, V7, M8, V8, M9), cells added,
                 removed, resized and moved 0, nets rerouted 103, routing with 0 violations. Sign-off's other layout and
                 timing checks (``--only size,equiv,rtl,structure,crossings,macros,grid,drc,lvs,corners,parasitics,
                 slack,clocks,electrical,sdc,constrained,exceptions``, 27 min): 17 of 17 passed; setup +11.8 ps at SS
                 (``resp_rdata[3]``), hold +8.8 ps at FF, clock skew 20.4 ps, clock slew 34.1 ps. The project's final
                 equivalence first failed (the spare strip left a used spare flop's scan input on an unused spare's
                 output undriven), and passed after the fix; scan 16 of 16, the broken chain alone failing; clock
                 report and both loops (+51.5 and +67.8 ps) pass; floorplan check first failed on the built tree (the
                 spare flop rule looked for ``clk`` itself), and passed once the rule accepts the tree's buffers
62     f6ce64c   the patched copy's bench (``signoff run signoff/pfe_eco.toml --only lock,design,bench,mutants,coverage``
       and       with 4 jobs): 16 of 16 runs, coverage 100% of lines and 98.4% of branches, mutants 30/30 and 20/20;
       2ebadf3   ``--only faults``: 17 of 17 caught (883 s); four-state reset simulation 18 passed, neighbor accumulator
                 bench 3 seeds passed and its broken copy failed on 3
63     2ebadf3   CI rehearsal (``.ci/run`` on a clean clone, empty ``HOME``, empty build folder): 30 passed, 1 failed,
                 34.6 minutes beside run 64. ``make eco-layout-check`` failed: it read the patched copy's synthesized
                 netlist before any step had built it. Fixed in 4b38412 (the ECO's floorplan checks and spare strip
                 make the patched copy's synthesis first). The ECO's hand-off views passed their check (``make
                 handoff-ci``), and their LEF equals release 1.3.1's (run 60) byte for byte
64     2ebadf3   record run, ``make signoff SIGNOFF_ARGS=--record`` in the build folder of run 59, 92.6 minutes:
                 release 1.3.1's layout and scripts unchanged from run 59 (its layout inputs are the same, so the flow
                 rebuilt nothing), ``SIGNOFF PASS pfe`` (29 passed, its figures equal to run 59's); then the ECO, whose
                 stage inputs equal run 61's, so its database is run 61's; the ECO's scripts all passing;
                 ``SIGNOFF PASS pfe_eco`` (30 passed: faults 17 of 17, goals 11 of 11, frozen 10 of 10); sign-off and
                 scripts 0 failed; ``runs/signoff.csv`` takes the ``pfe_eco`` rows of this run
65     bfa6b2f   release run from a clean checkout with an empty build folder (runs/release.rst): both DEFs equal
                 run 64's byte for byte; ``SIGNOFF PASS pfe``; the ECO's sign-off first failed its faults check on a
                 full disk, and passed when run again in the same folder after space was freed (``SIGNOFF PASS
                 pfe_eco``, 31 passed); hand-off check 0 failed, its LEF equal to release 1.3.1's, damaged copies
                 failing as they must
66     bfa6b2f   CI rehearsal beside run 65: 31 passed, 0 failed, 36.4 minutes
=====  ========  ====================================================================================================

Record run
----------

Run 64's ECO sign-off against release 1.3.1's in the same run (sign-off figures, ps unless given):

================================  =================  =================
Figure                            Release 1.3.1      Release 1.4 (ECO)
================================  =================  =================
setup, worst, SS                  +17.8              +11.8 (``resp_rdata[3]``, the change's own path)
hold, SS / TT / FF                +26.6 / +15.4 /    +26.4 / +15.4 /
                                  +9.0               +8.8
clock skew (sign-off)             18.7               20.4
clock slew at TT                  34.1               34.1
loops, home / neighbor            +51.4 / +68.1      +51.5 / +67.8
window at SS (clock report)       303.3 to 375.4     305.2 to 376.8
SRAM pin hold, SS / FF            +66.5 / +26.2      +66.5 / +26.2
power on the streaming window     99.08 mW           99.09 mW
static drop, VDD                  1.58%              1.58%
registers (sign-off)              28,484             28,490
timed endpoints                   .                  120,648
wire length                       .                  859,658 um
================================  =================  =================

Nets touched by the ECO, all signal nets: 36 nets of release 1.3.1 that gained a load (34 taps) or changed their load
(the data nets of ``resp_rdata[3]`` and ``resp_rdata[8]``, which moved to the AO21 before each), 36 tie nets of the
spare groups that lost an input, and 31 new nets; no clock net and no other net was rerouted. No cell was added,
removed, moved or resized, and the fill is release 1.3.1's.

Endpoint slacks outside the change's own endpoints (``make eco-slack-moves``): 10,013 of 723,804 moved by more than
5 ps, in every mode and corner. The worst setup slack outside the change stays +17.8 ps, and the worst hold +8.8 ps
(release 1.3.1 +9.0 ps). The moves have two causes. Most paths start at the core reset synchronizer's output
(``u_core_reset.second_stage_n``), the SATURATED register's reset tap, whose first wire was rerouted with one more load:
every synchronously reset register and the lane and stage gate enables moved, by up to 34 ps at SS, with 87 ps or more
left. The rest lie behind the other taps: the home record's bits (up to 40 ps at SS behind the clamp selects, 179 ps
left), the force unit's outputs and the neighbor loop's result bits, whose hold moved up (+6 to +16 ps at FF).

Scan: every used spare flop kept its chain net, and all 16 chains flush on the ECO's netlist in the simulator (the copy
with chain 7 broken fails that chain alone). Power: the ECO's layout draws 0.01 mW more on the streaming window than
release 1.3.1's in the same run.

