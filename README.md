# Bogra-PFE

Bogra-PFE is the Buckingham-Coulomb pair-force engine of a molecular-dynamics accelerator, one of 48 in its compute
array. It takes a home region of up to 128 particles and a neighbor region of up to 512 on a 128-bit stream, evaluates
every pair in two FP32 pair lanes at one pair per lane per cycle, and returns the partial force on each particle. The
block is flat on ASAP7 at 1.4 GHz with 16 SRAM macros.

Release 1.4 adds STATUS bit 3, SATURATED, and the metal revision in ID bits 15:8 to release 1.3.1 as a change in the
metal and via layers alone, on release 1.3.1's spare cells (doc/eco_plan.rst). Its record run, run 64 (`make signoff
SIGNOFF_ARGS=--record` at commit 2ebadf3, in the build folder of release 1.3.1's record run), signed off release 1.3.1
again and then the ECO's database, each with `SIGNOFF PASS` and nothing pending; signoff/pending is empty. Release 1.4 is commit bfa6b2f (tag release-1.4).
Its release run, run 65 (`make signoff SIGNOFF_ARGS=--release`, `make handoff`, `make handoff-check` and `make
handoff-check-broken` on a clean checkout of bfa6b2f with an empty build folder), gave `SIGNOFF PASS` for release 1.3.1's
layout and for the ECO's, and the ECO's views passed every item of the hand-off check, the damaged copies failing it as
they must. Its first pass of the ECO's sign-off failed in the faults check on a full disk, not on the design; after
space was freed the ECO's sign-off and the scripts after it ran again in the same folder and passed (runs/release.rst,
run 65). Both DEFs of run 65 equal run 64's byte for byte.
The figures below are run 64's ECO sign-off (`pfe_eco`) unless a row says otherwise.

Release 1.3.1 is commit 3b333a8 (tag release-1.3.1), whose layout inputs are those of 3fa7cbd, and it is signed off
(record run 59, release run 60); its database is the start of release 1.4's ECO, and `make layout-final` still gives
run 59's DEF byte for byte. Release 1.3 (commit c0a46bb) is not signed off: sign-off's equivalence check left the next
state of 13 of its spare flops undecided, which release 1.3.1 mended by clocking the spare flops from the ungated
clock.

| Release | Commit | Contains | Power, streaming window | Power, whole-run average |
|---|---|---|---|---|
| 1.0 | 8e389e1 | the first signed-off layout (run 13) and its hand-off views | 213.7 mW, drop 3.51% on VDD, over the limit (run 21, patched copy) | 122.6 mW |
| 1.1 | 7896271 | kept-slot gating of the lanes, table and register file accesses only for kept pairs, a clock tree sized by load, timing models with reset arcs and derated outputs (run 18) | 97.2 mW (run 20, same layout) | 67.7 mW |
| 1.1.1 | 3b393ac | power and drop judged on the workload's streaming window, the bench's two window figures, the power goal restated on the window, and release 1.1's layout unchanged (run 22) | 97.2 mW, drop 1.68% on VDD | 67.7 mW (run 18) |
| 1.2 | f4ebe08 | LAST on `force_data[96]`, made as an ECO on release 1.1.1's database: 18 flops, 121 gates and a port buffer added, a tie cell removed, no start cell moved (run 26) | 97.3 mW, drop 1.68% on VDD | not measured |
| 1.3 | c0a46bb | a base-layer release: LAST in the sources, 44 groups of spare cells on the chains, and hold buffers recovered at their cause in the clock tree and the scan order (run 44); not signed off (`SIGNOFF OPEN`, run 45) | 99.2 mW, drop 1.81% on VDD (run 44) | not measured |
| 1.3.1 | 3b333a8 (layout inputs of 3fa7cbd) | release 1.3 signed off: spare flops on the ungated clock, the hand-off check counting port budgets as sign-off does, gate copies in 48 um tiles (run 59) | 99.1 mW, drop 1.58% on VDD (run 59) | not measured |
| 1.4 | bfa6b2f | STATUS bit 3 SATURATED and ID revision 1, made in metal alone on release 1.3.1's spares: 6 spare flops and 31 spare gates used, 103 nets rerouted, no cell added, removed, moved or resized, every base layer kept (run 64) | 99.1 mW, drop 1.58% on VDD (run 64) | not measured |

Releases 1.0 and 1.1 stay rebuildable from their own commits: `make layout-final` on a clean checkout of 8e389e1
gives run 13's DEF byte for byte, and on 7896271 run 18's final netlist and DEF (runs/release.rst). Release 1.2 stays
rebuildable from f4ebe08: `make eco` on a clean checkout of it gave release 1.1.1's DEF and the ECO's DEF byte for byte
in run 28 (runs/release_1_3.rst). Release 1.3 stays rebuildable from c0a46bb: its release run (run 45) gave run 44's
`6_final.def` byte for byte. Release 1.3.1 stays rebuildable from 3b333a8, and every later commit leaves its layout inputs
as they are, so `make layout-final` gives run 59's DEF byte for byte (run 64, and the release run of release 1.4).

## Release 1.4

Release 1.4 keeps release 1.3.1's sources, constraints, limits and layout inputs exactly; the change stands in eco/
as patches to a copy of the sources and as the ECO stage on release 1.3.1's final database (runs/release_1_4.rst).

* The change. Five event registers, one per site and lane (force unit and neighbor accumulator of each lane, home
  accumulator), load their site's clamp detect at every edge, and the sticky SATURATED bit beside the register block
  is set one edge later from their OR. It is cleared by writing 1 to bit 3 or by a core reset, and a set wins over a
  clear in the same cycle. The ID reads 0x50FE0102 (doc/interface.rst, Saturation flag).
* Taps. `eco/taps.py` traces back from the registers that each site loads and keeps the net whose function, evaluated
  from the kit's Liberty functions, is the detect: the exponent compare of each product at the force unit, the two
  clamp selects of each component in the neighbor loop, the clamp select of each home component, and the register
  block's decodes. Every site made its timing with the direct tap (worst new path +37.9 ps into the lane 1 neighbor
  event, +11.8 ps into `resp_rdata[3]`; the neighbor loop +67.8 ps against release 1.3.1's +68.1 ps).
* Spares. 6 spare flops and 31 spare gates in 12 groups. A used flop keeps its clock on the ungated tree and its
  output on its scan chain net, so no chain is cut; only its data input and the used gates' inputs leave their ties.
* Routing. The 103 nets that gained or lost a pin are rerouted; every other routed net, the clock nets among them, is
  held as special wiring while the router runs and gets its own wire back after. Sign-off's frozen table finds no
  change in the base layers, ports, pins, outline, clock tree or V7 to M9, with 0 cells added, removed, moved or
  resized and 103 nets rerouted (goal: at most 129).
* Checks. The ECO's configuration (signoff/pfe_eco.toml) proves its netlist equal to the patched copy's synthesis and
  to the patched RTL, and plants nine faults of the change and the eight LAST faults in the patched copy. The project's
  floorplan check and spare strip take exactly the spares that the stage lists as used, and their broken copies fail.

What moved: 10,013 endpoint slacks outside the change's own moved by more than 5 ps, every one of them still above
the block's worst. Most lie behind the core reset synchronizer's output, which the SATURATED register's reset taps and
whose first wire was rerouted (up to -34 ps at SS, on paths with 87 ps or more left); the home record's bits lost up to
40 ps behind the clamp selects that the home event taps (179 ps left). The clock window on the ECO's layout is 305.2 to
376.8 ps at SS against release 1.3.1's 303.3 to 375.4 ps: the clock wires are the same, and the extracted coupling to
the new wires beside them moves the arrivals by up to 1.9 ps (runs/release_1_4.rst).

## Release 1.3.1

Release 1.3.1 keeps release 1.3's function, RTL, model, benches, cases, constraints and limits exactly (the lock is
unchanged). What it changed (runs/release_1_3_1.rst):

* Spare flops on the ungated core clock. Each group's two spare flops hang on `clk` itself before the tree is built,
  with D tied high and low, so in function mode each loads its constant at every clock edge; the group's clock gate
  is a plain spare with every input tied. In release 1.3 they ran on their group's gate, whose enable was the first
  flop's QN, so a flop kept its own state while the gate was closed and sign-off's equivalence check could not decide
  it. Sign-off's equivalence check now proves all 28,557 registers, and the pending row is gone. The floorplan check's
  spare rule follows (plan, Spare cells; integration notes, Spare cells).
* The hand-off check counts each port budget as sign-off does, from its reference register's late arrival for setup
  and early arrival for hold, with no credit for a shared clock path. At `force_data[22]` this reproduces sign-off's
  slacks to 0.03 ps; release 1.3's views then agree with sign-off within 5.9 ps at SS, where they had missed by up to
  22.3 ps.
* Clock power: three attempts from causes read in the power report by cell (copies that drive their flops without a
  buffer below, fewer copies, a slower slew aim at the leaves). The released layout takes the gate copies in 48 um
  tiles instead of 24 um (851 copies instead of 1,243), and the SRAM gate tap search tries a second round where every
  favoured tap leaves a macro late.

What it kept: the constraints, the locked limits, the outline, the floorplan, the macro places, the pins, the hold
repair margins (10 ps, 30 ps at the macros), the ports' window margin, the clock window and the 60 ps skew limit.

The release's goals, which are not sign-off limits (runs/release_1_3_1.rst, Goals):

| Goal | Bound | Release 1.3.1 (run 58, record run 59) | State |
|---|---|---|---|
| power on the streaming window, spares included | 97.3 mW (release 1.2) | 99.08 mW; best attempt 98.60 mW (run 55), which broke the clock slew limit | missed by 1.78 mW |
| hold buffers on scan links | 752 (release 1.3) | 550 | met |
| hold buffers on the units' register paths | 3,592 (release 1.3); 2,546 (release 1.3's goal) | 3,563 | met against release 1.3; missed against 2,546 |
| hold buffers at SRAM inputs | 3,010 (release 1.3) | 3,285 | missed |
| hold buffers at ports | 1,184 (release 1.3) | 1,290 | missed |
| hold buffers in all | 8,433 (release 1.3's goal) | 8,688 | missed |

The power goal is missed by the clock network. Run 46, with the spare flops on the ungated clock and release 1.3's
tiles, drew 99.86 mW; there the tree above the gates took 9.5 mW, the buffers that the tree builder puts below each
gate copy 4.9 mW, the copies' clock pins 1.6 mW and the flops, mostly at their clock pins, 24.4 mW. Copies that drive
their flops with no buffer below saved about 1 mW, but no clock gate of the kit drives the fraction-table gates'
spread flops within the 60 ps clock slew limit, and splitting those gates too cost more than it saved. Fewer copies
saved 0.9 mW and is released; a slower slew aim saved 0.6 mW and missed the clock window by 61 ps. The spare flops
draw 0.16 mW. Against release 1.3 the SRAM and port classes of hold buffers rose with the new tree, while scan and the
units fell.

![Routed layout of pfe: lane 0 macros along the south edge, lane 1 along the north edge, home buffers at the west](doc/images/pfe_routed.png)

The picture is the routed design of run 58 (commit 3fa7cbd), release 1.3.1's layout, whose DEF run 59 rebuilt byte
for byte; release 1.4 keeps its base layers and reroutes 103 nets, and the picture was not drawn again for it. It was drawn by scripts/layout_picture.tcl (`make layout-picture-final`) and scaled to 900 pixels wide with
ImageMagick's `convert -resize 900x`. The supply straps are hidden.

## Targets

Figures are from run 64, release 1.4's record run (`make signoff SIGNOFF_ARGS=--record` at commit 2ebadf3), on the
ECO's database: its sign-off with signoff/pfe_eco.toml, or the project's script that the row names, run in the same
`make signoff` on the same layout. The same run signed off release 1.3.1's layout with signoff/pfe.toml, with run 59's
figures (release 1.3.1's record run, which the table gave before). Earlier releases' figures are in runs/.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| core clock, setup at SS | 0.714 ns | +11.8 ps worst slack, both modes, at `resp_rdata[3]` on the change's own path; +17.8 ps elsewhere, as in release 1.3.1 | sign-off | met |
| hold at SS, TT and FF | 0 ps | +26.4 ps SS, +15.4 ps TT, +8.8 ps FF | sign-off | met |
| hold at the SRAM input pins | 15 ps at SS and FF, both modes | +66.5 ps SS, +26.2 ps FF (estimates) | `make eco-macro-hold`, sign-off's tables | met |
| home accumulate loop | one cycle | +51.5 ps at SS, extracted | `make eco-loops` | met |
| neighbor read-modify-write loop | one cycle | +67.8 ps at SS, extracted | `make eco-loops` | met |
| clock insertion, late arrival at SS | 380 ps at every flop and macro clock pin | 348.1 to 376.8 ps (`clk`), 80.4 to 81.4 ps (`apb_clk`) | `make eco-final-clock` | met |
| window start, early arrival at SS | 295 ps at every sink of `clk` | 305.2 ps and later | `make eco-final-clock` | met |
| skew of late arrivals | 60 ps | 28.6 ps at SS (flops 21.6), 23.4 ps at FF | `make eco-final-clock` | met |
| clock slew | 60 ps | 34.1 ps at TT | sign-off | met |
| pair_cycles (one full region pair) | 32,768 | 32,768 on the patched RTL and on the ECO's routed netlist | sign-off bench, `make eco-workload` | met |
| region_cycles (sustained) | 33,536 | 33,337 on the patched RTL and on the ECO's routed netlist, as the model predicts | sign-off bench, `make eco-workload` | met |
| power on the workload's streaming window at TT | project goal 192 mW, 90% of release 1.0's 213.7 mW there | 99.09 mW (estimate; release 1.3.1 99.08 mW) | sign-off, `make eco-power-units` | met |
| static IR drop, at the streaming window's power | 3% per rail | 1.58% VDD at 99.1 mW | sign-off | met |
| metal-only change | base layers, ports, pins, pin order, outline and clock tree kept; V7 to M9 unchanged | 0 changes in each; 0 cells added, removed, moved or resized; 103 nets rerouted, all touched by the change, no clock net (goal 129) | sign-off (frozen, goals) | met |
| routing layers | M1 to M7 | 0 nets above M7, 0 opens, 0 shorts, 0 router markers | sign-off | met |
| DRC and LVS | no class beyond a stock block's | pass; the DRC deck ran on 103 of the die's 512 windows | sign-off | met |
| coverage | 90% of lines and branches | 100% of lines, 98.4% of branches, patched copy | sign-off | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20, patched copy | sign-off | met |
| faults | each caught | 9 of 9 SATURATED faults and 8 of 8 LAST faults caught by the patched bench | sign-off (faults) | met |
| SLVT share | 28% of cells | 17.2% of placed cells (23,259 of 134,884) | `make eco-slvt` | met |
| synthesized cells | plan 110,000, sign-off limit 240,000 | 117,196 for the patched copy; the ECO's layout holds release 1.3.1's cells | sign-off | over the plan, see runs/first_synthesis.rst |
| outline | 2:1, 62% at the floorplan | core 305.856 x 153.360 um (1.994:1), frozen; die 48,909 um2 | sign-off | met |
| macros | 16, at least 11,400 um2 | 16, 11,441 um2 | sign-off | met |
| scan chains | 16, balanced within 5% | release 1.3.1's chains, each flushed on the ECO's netlist | `make eco-scan` | met |
| spare cells | every group of the plan in place, the used ones listed | 44 groups, 1,232 cells, 37 used by the change | `make eco-layout-check` | met |
| equivalence of the final netlist | proved equal to synthesis, and to the RTL | sign-off: the ECO's netlist equal to the patched copy's synthesis and to the patched RTL; the project's check: equal register by register with the used spare flops under their registers' names, `scan_en` at 0 | sign-off (equiv, rtl), `make eco-final-equiv` | met |

Timing through the SRAM macros rests on their typical view with a 10% derate, and their power on the 1.5 mW per
macro that the specification counts, so those paths, the power and the drop are estimates, as sign-off notes.

Power and drop are judged on the workload's streaming window (specification, Power): from the loader's first particle
beat after the register loading to the force port's last record, 95.5 us of the run's 208.6 us. Up to release 1.1
sign-off averaged them over the whole run, whose first 112.5 us load registers and tables over APB. The project's goal
was then 110 mW, 10% under release 1.0's whole-run average of 122.6 mW, and release 1.1 met it there at 67.7 mW. An
engine that waits for its next region pair takes about 42.8 mW, derived from the two measures of release 1.1's layout
(runs/power.rst). Release 1.0's layout exceeds the specification's drop limit on the window: 3.51% on VDD at
213.7 mW, measured on a patched copy of release 1.0 with only the window added (run 21). It was signed off on the
whole-run average, at which it dropped 1.94%.

The project's scripts that ran beside sign-off in run 64, all passing, on release 1.3.1's layout and then on the ECO's
and the patched copy: the four-state reset simulation (with its three patched copies that must fail, on release
1.3.1's sources), the neighbor accumulator bench and its broken copy, the scan shift simulation of every chain and its
broken copy, the clock report, the loop report, the SLVT share, the floorplan check with its broken copies, the final
netlist's equivalence and the spare strip's refusals, the workload run on the routed netlist and its copies with a
wrong prediction and without the window's end, the hold buffer report, the SRAM hold figure, the power unit table and
its broken copy, and the endpoint slacks that the ECO moved (`make eco-slack-moves`).

Run times on this machine (15 cores, the router at 8 threads): run 64's `make signoff SIGNOFF_ARGS=--record` took 92.6
minutes in release 1.3.1's record build folder, for both sign-offs and every script; the ECO stage alone took 52 s
(run 61).

## RTL freeze

The RTL was frozen at commit 6a2a978 for release 1.0. Release 1.1 changed it for power, with the power record of run
13 as the reason (runs/power.rst): the specification's change (Kept-slot gating) was reviewed before its RTL, and the
findings stand in doc/design_review.rst (K1 to K7). Release 1.2's change, LAST, was reviewed with the specification's
change and the ECO plan before its patch (L1 to L9), and release 1.3 takes that patch into rtl/, changing only
rtl/pfe_drain.sv. The spare plan and the clock change of release 1.3 were read before the layout changed (doc/
design_review.rst, Release 1.3 review). A later change to rtl/ needs a reason from a report, a review or a failing
test, and the lock holds the committed RTL, constraints, model and benches.

The outline was derived at the freeze from the frozen netlist: its cells and macros take 29,067.7 um2, which at the
specification's 62% utilization asks for a core of 46,883 um2. At the 2:1 aspect the core is 153.1 um tall, rounded to
153.360 um, a multiple of 2.16 um (eight rows), and the width is rounded to the 0.432 um grid: 305.856 um. The core is
305.856 x 153.360 um (46,906 um2, 1.994:1) and the die, 2.16 um wider on every side, is 310.176 x 157.680 um (48,909
um2). The floorplan holds that core as a setting (`CORE_SIZE` in flow/config.mk). Release 1.3.1's netlist fills 62.1% of
it, and 62.4% with the spares. The specification's limits hold the die area as a goal, and signoff/pfe.toml the core
area and the power.

## What is here

| Folder | Content |
|---|---|
| doc/ | the specification (plan.rst), the interface (interface.rst), the review table (design_review.rst), the notes for the array integrator (integration.rst), release 1.4's ECO plan (eco_plan.rst) and the layout picture |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| rtl/, sim/ | the RTL, and simulation models of the SRAM macros and the clock gate cell |
| tb/ | the self-checking testbench (twelve runs) and its workload run on the routed netlist, the four-state reset bench and the scan shift bench |
| tests/ | the model's checks, the bench cases, the patches that the reset simulation must fail on, the eight LAST faults that sign-off plants, and the neighbor accumulator's own bench |
| constraints/ | one SDC per mode, func and shift |
| flow/, scripts/ | the layout flow's settings and hooks (spare cells among them), the hand-off views' scripts, the project's own checks (floorplan, clock, loops, SLVT share, scan, hold buffers, clock power, SRAM hold, workload figures, hand-off views, the spare strip) and the pin map generator |
| eco/ | release 1.4's change: the patches of the RTL, the model and the benches, their faults, the tap finder, the ECO stage and its make rules (eco/README.rst) |
| tools/ | the synthesis script, the make include and the equivalence jobs, with the tools' versions and which tool runs each step (tools/README.rst) |
| signoff/ | the sign-off configurations of release 1.3.1's layout (pfe.toml) and of the ECO (pfe_eco.toml), the locked limits and the pending list |
| runs/ | the table of runs, a record of each run that decided something, and the sign-off figures |

## Building and testing

The build needs the installed EDA tools listed in tools/README.rst, the OpenROAD flow scripts in `$FLOW_HOME`, and the
machine's `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

    make test

runs, in order: the model's own checks, every bench run in the simulator, the four-state reset simulation and its three
patched copies that must fail, the neighbor accumulator bench and its broken copy, the lock and design checks, the bench
with mutants and coverage in the sign-off command, synthesis with its equivalence proof, the layout through placement
with the floorplan check, the early sign-off run on the placed design, the clock tree and global route with the clock
report, detailed routing (which fails on a router marker or negative slack that signoff/pending does not list), the
final netlist's equivalence, the scan shift simulation and its broken copy, the loop report, the clock report on the
final layout, the SLVT share, then release 1.4's patched copy (its model checks, its bench runs in the simulator, its
lock and design checks, and its bench with mutants and coverage in the sign-off command), the ECO stage on the final
layout with its loop report, clock report, floorplan check, its netlist's equivalence with the patched copy's
synthesis and its scan shift simulation, and last the hand-off views of the ECO's layout with their check (`make
handoff-ci`). It ends with a count of passed and failed steps. Results go to `build/`. The faults are planted only by
the whole sign-off (`make signoff`), not by `make test`.

`make signoff` rebuilds release 1.3.1's layout to GDS, runs the project's scripts and the whole sign-off on it with
signoff/pfe.toml, then builds the ECO on it (`make eco`), runs the project's scripts on the ECO's layout and the patched
copy, and signs the ECO off with signoff/pfe_eco.toml, which plants the change's faults and the LAST faults in the
patched copy. `make handoff` then writes the hand-off views of the ECO's layout with its sign-off figures, and `make
handoff-check` reads them back.

After a whole sign-off run, `make power-units` splits its workload power by unit and by clock gate into
`build/power/units.txt` and `gates.txt`, `make drop-share` gives the share of the workload's pair slots that the
drop rules drop, from the model, and `make hold-buffers` and `make clock-power` count the hold buffers by class and
the clock network's power on a final layout.

## Hand-off views

`make handoff` writes these into `build/handoff/` from the ECO's final database, with `manifest.json`, which names
the commit, the run, release 1.3.1's database that the ECO started from, and every file with its sha256 and source
(flow/README.rst, Hand-off views). The LEF abstract is release 1.3.1's byte for byte, since the ECO kept every base
layer, pin and blockage; the GDS, netlists, parasitics and timing models are the ECO's. The notes for the array
integrator are doc/integration.rst; they describe SATURATED and the ID revision, the spare cells, and LAST.

| View | File |
|---|---|
| GDS, with the 16 SRAM macros as empty cells under their own names (the kit ships no layout for them) | `pfe.gds` |
| abstract LEF: outline, signal pins, supply pins on M9, M1 to M7 blocked, the M8 straps as drawn | `pfe.lef` |
| Liberty timing models in func mode at SS and FF, from the extracted layout, each written in a session of its own corner, with reset arcs and derated outputs | `pfe_func_ss.lib`, `pfe_func_ff.lib` |
| final netlist without and with physical cells (fill, taps and decaps); the spare cells are in both | `pfe.v`, `pfe_physical.v` |
| parasitics at SS and FF | `pfe_ss.spef`, `pfe_ff.spef` |
| constraints of both modes, as sign-off reads them | `pfe_func.sdc`, `pfe_shift.sdc` |
| run records and sign-off figures | `runs/`, `signoff_figures.json` |

`make handoff-check` links the abstract with the netlist, compares the pins of the abstract, the models and the
netlists, and times the ports on each model against the functional budgets. The result must agree with the router's
own flat run of the layout within 3 ps and, after a whole sign-off run, with sign-off's port slacks within 16 ps.
Sign-off counts each port budget from its reference register's late arrival for setup and its early arrival for
hold, with no credit for a clock path shared with the launching flop; the check moves each model budget by sign-off's
midway latency of that register plus or minus half the spread between early and late that the router's flat run gives
for its own reference register (runs/release_1_3_1.rst, Timing models). Release 1.3.1's views pass both, within 1.7 ps of the
router's flat run and within 7.1 ps of sign-off at SS and 4.9 ps at FF (run 60).
The models carry a setup arc at `rst_n` and `apb_rst_n` from their maximum-delay bounds and the specification's 5%
derate on every clock-to-output arc, which the hand-off script adds where the router's model writer leaves them out,
as the manifest records. `make handoff-check-broken` shows the check failing on three damaged copies, one of them a
model without the reset arc.

## Open items

* Release 1.4's release run did not pass in one uninterrupted `make signoff`: its first pass failed the ECO's faults
  check on a full disk, and the ECO's sign-off and the scripts after it passed when run again in the same folder
  (runs/release.rst, run 65). Release 1.3.1's sign-off and every script before the ECO's sign-off passed in the first
  pass.
* Release 1.4's bench cannot reach the neighbor site's `operand_written` term from the top level: a slot that does not
  write back carries a zero force, which never clamps. The neighbor accumulator's own bench checks it.
* Only the drops run checks SATURATED after each region pair of the saturation case and the cycle-level cases; the
  other runs check it at their end. The sweep of a set against a clear rests on the APB clock being exactly four core
  periods, and fails with "did not cross" rather than passing if the crossing leaves its nine steps. The core reset
  case resets during a region pair that clamps on every slot and does not sweep the reset across one event.
* The taps were timed on the ECO's layout (run 61), after the patch was written, and not estimated beforehand; every
  site met its timing with the direct tap.
* The reset of SATURATED taps the core reset synchronizer's output itself, so the reroute of that net moved the slack
  of every path from it by up to 34 ps at SS (87 ps or more left). A leaf of the reset tree beside the register block
  would have moved fewer paths.
* The four-state reset simulation's patched copies that must fail (`make reset-broken`) run on release 1.3.1's sources
  only; the patched copy runs the good simulation.
* Release 1.3 (c0a46bb) is not signed off: its spare flops' next states were left undecided by sign-off's
  equivalence check, and its views missed sign-off's port slacks at SS by up to 6.3 ps beyond the hand-off check's
  16 ps under the check's earlier count. Release 1.3.1 mends both.
* The hold buffer goals: SRAM inputs (3,285 against release 1.3's 3,010), ports (1,290 against 1,184), all (8,688
  against 8,433) and the units' register paths against release 1.3's goal (3,563 against 2,546) are missed; scan and
  the units against release 1.3 are met (runs/release_1_3_1.rst, Goals).
* The power goal is missed: 99.08 mW on the streaming window against release 1.2's 97.3 mW, from the clock network;
  three attempts saved up to 1.3 mW, the best within every limit 0.8 mW (above).
* The hand-off check's spread of the reference register's latency is the router's flat run's for its own reference
  register, which sign-off does not give for its register; on release 1.3's layout the two differed by 1.3 ps.
* The FIFO entries have no clock gate in synthesis, so LAST's bits take the core tree's leaf nets, not a write gate.
  `force_data[96]` may be 1, or unknown after power-up, between records, which the interface allows.
* The LAST faults and SATURATED's faults are planted by the whole sign-off (`make signoff`) only; CI does not run them.
* No run catches the request-state term of the read data load of `u_apb.apb_prdata` stuck at 1, which the mutant
  draw does not include. At the specified clocks it shows nowhere at the ports (tb/README.rst).
* The top-level bench has no case with one neighbor beat and a credit gap, so it does not reach the forward
  select's current bit; `make nacc` covers it. A probe also found that the top-level bench passes with the neighbor
  accumulator's `busy` tied low; the unit bench fails on it (tb/README.rst).
* The synthesized size is above the plan's 110,000 cells, for the reason given in runs/first_synthesis.rst.
* The enable of each cloned clock gate stays one register that drives its copies through repair buffers, rather than a
  register beside each copy (flow/README.rst).
* The power of an engine that waits between region pairs (42.8 mW) is derived from the whole-run and window energies
  of release 1.1's layout, not measured by a run of its own, and not measured again on release 1.3; no run measured an
  engine held in reset or with its clock stopped (runs/power.rst).
* Timing and power of the SRAM macros rest on their typical view with a 10% derate and on the specification's 1.5 mW per
  macro. The SRAM input pins carry 20 ps of extra hold margin from the layout for that reason (runs/closure.rst).
* Sign-off's DRC ran on 103 of the die's 512 windows, its own draw. The other windows were not run.
* The scan shift simulation checks chain order and polarity without delays; shift timing rests on sign-off's shift
  mode. No capture cycle was simulated.
