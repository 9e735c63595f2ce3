# Bogra-PFE

Bogra-PFE is the Buckingham-Coulomb pair-force engine of a molecular-dynamics accelerator, one of 48 in its compute
array. It takes a home region of up to 128 particles and a neighbor region of up to 512 on a 128-bit stream, evaluates
every pair in two FP32 pair lanes at one pair per lane per cycle, and returns the partial force on each particle. The
block is flat on ASAP7 at 1.4 GHz with 16 SRAM macros.

Release 1.5 is a base-layer release built by the flow from the sources. The sources carry release 1.4's function
(STATUS bit 3, SATURATED, and the metal revision in the ID, which release 1.4 made as an ECO on release 1.3.1's spare
cells) and two repairs of the register bridge's reset handling, and the shift constraints now time `scan_en` (Release
1.5, below). Its record run, run 70 (`make signoff SIGNOFF_ARGS=--record` at commit c3b911a, on the layout that the flow builds from the sources since 6b8db75), gave `SIGNOFF PASS` with nothing pending, and every project script beside it passed; signoff/pending is empty. The CI rehearsal of c3b911a (run 71, `make test` on a clean clone) passed 23 of 23 steps. Release 1.5 is commit a02926f (tag release-1.5). Its release run, run 72 (`make signoff SIGNOFF_ARGS=--release` on a clean checkout of a02926f with an empty build folder), rebuilt run 70's DEF byte for byte and gave `SIGNOFF PASS` (30 passed, record 19 of 19); the hand-off check then failed its own comparison with sign-off at `apb_psel`, which commit 5785f06 mended in the check, and the views of run 72 pass it there, the damaged copies failing as they must (runs/release.rst).

| Release | Commit | Contains | Power, streaming window | Power, whole-run average |
|---|---|---|---|---|
| 1.0 | 8e389e1 | the first signed-off layout (run 13) and its hand-off views | 213.7 mW, drop 3.51% on VDD, over the limit (run 21, patched copy) | 122.6 mW |
| 1.1 | 7896271 | kept-slot gating of the lanes, table and register file accesses only for kept pairs, a clock tree sized by load, timing models with reset arcs and derated outputs (run 18) | 97.2 mW (run 20, same layout) | 67.7 mW |
| 1.1.1 | 3b393ac | power and drop judged on the workload's streaming window, the bench's two window figures, the power goal restated on the window, and release 1.1's layout unchanged (run 22) | 97.2 mW, drop 1.68% on VDD | 67.7 mW (run 18) |
| 1.2 | f4ebe08 | LAST on `force_data[96]`, made as an ECO on release 1.1.1's database: 18 flops, 121 gates and a port buffer added, a tie cell removed, no start cell moved (run 26) | 97.3 mW, drop 1.68% on VDD | not measured |
| 1.3 | c0a46bb | a base-layer release: LAST in the sources, 44 groups of spare cells on the chains, and hold buffers recovered at their cause in the clock tree and the scan order (run 44); not signed off (`SIGNOFF OPEN`, run 45) | 99.2 mW, drop 1.81% on VDD (run 44) | not measured |
| 1.3.1 | 3b333a8 (layout inputs of 3fa7cbd) | release 1.3 signed off: spare flops on the ungated clock, the hand-off check counting port budgets as sign-off does, gate copies in 48 um tiles (run 59) | 99.1 mW, drop 1.58% on VDD (run 59) | not measured |
| 1.4 | bfa6b2f | STATUS bit 3 SATURATED and ID revision 1, made in metal alone on release 1.3.1's spares: 6 spare flops and 31 spare gates used, 103 nets rerouted, no cell added, removed, moved or resized, every base layer kept (run 64) | 99.1 mW, drop 1.58% on VDD (run 64) | not measured |
| 1.5 | a02926f (hand-off check of 5785f06) | a base-layer release: release 1.4's function in the sources, an APB reset that cuts an access never carries out the idle bus, overlapping resets never end a write that took effect with PSLVERR, `scan_en` timed in shift mode with a delay chain at its root, larger port and root clock buffers (run 70) | 100.8 mW, drop 2.01% on VDD (run 70) | not measured |

Earlier releases stay rebuildable from their own commits: `make layout-final` on a clean checkout of 8e389e1 gives run
13's DEF byte for byte, and on 7896271 run 18's final netlist and DEF (runs/release.rst); `make eco` on f4ebe08 gave
release 1.1.1's and release 1.2's DEFs byte for byte (run 28); release 1.3's release run gave run 44's DEF (run 45);
and `make layout-final` on 3b333a8 or any commit up to 3751613 gives release 1.3.1's DEF, run 59's, byte for byte
(runs 64 and 65). Release 1.4's ECO (eco/, with its patches, tap finder, stage and make rules) runs at commit 3751613,
where the Makefile includes it, and gave release 1.4's DEF byte for byte in run 65; from release 1.5 those files stay
in the tree outside the build and CI, and the patches no longer apply to the sources, which carry their change.

## Release 1.5

What release 1.5 holds (the runs that led to it are in runs/release_1_5.rst):

* Release 1.4's function in the sources: rtl/, model/, tb/, tests/ and the cases carry SATURATED and the ID revision,
  and signoff/pfe.toml plants its nine faults beside the eight LAST faults. The ID reads 0x50FE0102.
* The register bridge starts a request only at an edge where the live bus still shows the access phase that it
  registered the edge before, and loads the command words only from a bus in an access phase, so an APB reset in an
  access never makes the core carry out what the master's idle bus holds (interface, Where requests meet).
* The three synchronizers of the crossing (request into the core, acknowledge and core reset state into the APB side)
  have no reset, so after either reset each side acts on the other side's true level: a write that starts while the
  core is in reset ends with PSLVERR and has no effect, also when both resets overlap (plan, Resets).
* The bench's apb_reset run ends with 48 cut trials and its resets_together run with 114 overlap trials, which fail
  on release 1.4's RTL and pass on this one. A kept-slot gate monitor beside the bench (`make gating`, `make
  gating-broken`) catches the one mutant that sign-off's bench misses.
* Shift mode times `scan_en` against its 4.5 ns budget on both clocks, setup and hold, at every SE pin and clock gate
  test enable. The flow puts a chain of 16 buffers at its root for hold (flow/README.rst, Scan), and the clock
  tree's port and root buffers are BUFx16f, which keeps the routed tree inside the insertion window at 300.2 to
  374.6 ps (flow/README.rst, Clock tree).

![Routed layout of pfe: lane 0 macros along the south edge, lane 1 along the north edge, home buffers at the west](doc/images/pfe_routed.png)

The picture is the routed design of run 70 (commit c3b911a), drawn by scripts/layout_picture.tcl (`make
layout-picture-final`) and scaled to 900 pixels wide with ImageMagick's `convert -resize 900x`. The supply straps are
hidden.

## Targets

Figures are from run 70, release 1.5's record run (`make signoff SIGNOFF_ARGS=--record` at commit c3b911a):
its sign-off with signoff/pfe.toml, or the project's script that the row names, run in the same `make signoff` on the
same layout. Earlier releases' figures are in runs/.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| core clock, setup at SS | 0.714 ns | +21.9 ps worst slack at SS in func mode; +302.8 ps in shift mode | sign-off | met |
| hold at SS, TT and FF | 0 ps, both modes | +25.6 ps SS, +16.0 ps TT, +8.7 ps FF, the same in both modes | sign-off | met |
| `scan_en`, shift mode | 4.5 ns in, against both clocks, at every SE pin and clock gate test enable | 29,581 endpoints; setup +3,632.7 ps at SS; hold +132.0 ps SS, +82.7 ps TT, +53.0 ps FF | sign-off (shift mode) | met |
| hold at the SRAM input pins | 15 ps at SS and FF, both modes | +71.6 ps SS, +24.3 ps FF, both modes (estimates) | `make macro-hold`, sign-off's tables | met |
| home accumulate loop | one cycle | +73.4 ps at SS, extracted | `make loops` | met |
| neighbor read-modify-write loop | one cycle | +96.7 ps at SS, extracted | `make loops` | met |
| clock insertion, late arrival at SS | 380 ps at every flop and macro clock pin | 347.7 to 374.6 ps (`clk`), 85.0 to 87.6 ps (`apb_clk`) | `make final-clock` | met |
| window start, early arrival at SS | 295 ps at every sink of `clk` | 300.2 ps and later | `make final-clock` | met |
| skew of late arrivals | 60 ps | 26.9 ps at SS (flops 23.4), 22.6 ps at FF | `make final-clock` | met |
| clock slew | 60 ps | 27.6 ps at TT | sign-off | met |
| pair_cycles (one full region pair) | 32,768 | 32,768 on the RTL and on the routed netlist | sign-off bench, `make workload` | met |
| region_cycles (sustained) | 33,536 | 33,337 on the RTL and on the routed netlist, as the model predicts | sign-off bench, `make workload` | met |
| power on the workload's streaming window at TT | project goal 192 mW, 90% of release 1.0's 213.7 mW there | 100.8 mW (estimate; release 1.4 99.09 mW) | sign-off | met |
| static IR drop, at the streaming window's power | 3% per rail | 2.01% VDD, 1.59% VSS at 100.8 mW | sign-off | met |
| routing layers | M1 to M7 | 0 nets above M7, 0 opens, 0 shorts, 0 router markers | sign-off | met |
| DRC and LVS | no class beyond a stock block's | pass; the DRC deck ran on 103 of the die's 512 windows | sign-off | met |
| coverage | 90% of lines and branches | 100% of lines (789), 98.4% of branches (315 of 320) | sign-off | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor: Open items), 20 of 20 | sign-off | met |
| faults | each caught | 17 of 17: 9 SATURATED and ID faults, 8 LAST faults | sign-off (faults) | met |
| SLVT share | 28% of cells | 17.0% of placed cells (23,290 of 136,822) | `make slvt` | met |
| synthesized cells | plan 110,000, sign-off limit 240,000 | 117,076 | sign-off | over the plan, see runs/first_synthesis.rst |
| outline | 2:1, 62% at the floorplan | core 305.856 x 153.360 um (1.994:1), frozen; die 48,909 um2 | sign-off | met |
| macros | 16, at least 11,400 um2 | 16, 11,441 um2 | sign-off | met |
| scan chains | 16, balanced within 5% | 16: 1,899 or 1,900 flops on the core's 15, 90 on the APB side's; each flushed on the routed netlist | `make scan`, `make layout-check` | met |
| spare cells | every group of the plan in place | 43 groups, 1,204 cells, none used | `make layout-check` | met |
| equivalence of the final netlist | proved equal to synthesis, and to the RTL | sign-off: equal to synthesis and to the RTL; the project's check: equal register by register without the spares, `scan_en` at 0 | sign-off (equiv, rtl), `make final-equiv` | met |

Timing through the SRAM macros rests on their typical view with a 10% derate, and their power on the 1.5 mW per
macro that the specification counts, so those paths, the power and the drop are estimates, as sign-off notes.

Power and drop are judged on the workload's streaming window (specification, Power): from the loader's first particle
beat after the register loading to the force port's last record. Up to release 1.1 sign-off averaged them over the
whole run, whose first half loads registers and tables over APB; runs/power.rst gives those figures and the derived
power of an engine that waits between region pairs.

The project's scripts that ran beside sign-off in run 70, all passing: the four-state reset simulation with its three
patched copies that must fail, the neighbor accumulator bench and its broken copy, the gate monitor and its broken
copy, the scan shift simulation of every chain and its broken copy, the clock report, the loop report, the SLVT share,
the floorplan check with its broken copy, the final netlist's equivalence and the spare strip's refusal, the workload
run on the routed netlist and its copies with a wrong prediction and without the window's end, the hold buffer report,
the SRAM hold figure, and the power unit table and its broken copy.

Run times on this machine (15 cores, the router at 8 threads): the layout flow from synthesis to GDS takes about 5
minutes, and run 70's `make signoff SIGNOFF_ARGS=--record` took 56.9 minutes beside a CI rehearsal.

## RTL freeze

The RTL was frozen at commit 6a2a978 for release 1.0. Release 1.1 changed it for power, with the power record of run
13 as the reason (runs/power.rst): the specification's change (Kept-slot gating) was reviewed before its RTL, and the
findings stand in doc/design_review.rst (K1 to K7). Release 1.2's change, LAST, was reviewed with the specification's
change and the ECO plan before its patch (L1 to L9), and release 1.3 takes that patch into rtl/, changing only
rtl/pfe_drain.sv. The spare plan and the clock change of release 1.3 were read before the layout changed (doc/
design_review.rst, Release 1.3 review). Release 1.5 takes release 1.4's patch into rtl/, and changes the register
bridge, the register block and the synchronizer for two faults, each with a bench test that fails on release 1.4's
RTL (runs/release_1_5.rst). A later change to rtl/ needs a reason from a report, a review or a failing test.

The outline was derived at the freeze from the frozen netlist: its cells and macros take 29,067.7 um2, which at the
specification's 62% utilization asks for a core of 46,883 um2. At the 2:1 aspect the core is 153.1 um tall, rounded to
153.360 um, a multiple of 2.16 um (eight rows), and the width is rounded to the 0.432 um grid: 305.856 um. The core is
305.856 x 153.360 um (46,906 um2, 1.994:1) and the die, 2.16 um wider on every side, is 310.176 x 157.680 um (48,909
um2). The floorplan holds that core as a setting (`CORE_SIZE` in flow/config.mk). Release 1.5's netlist fills 62.1% of
it, and 62.4% with the spares. The specification's limits hold the die area as a goal, and signoff/pfe.toml the core
area and the power.

## What is here

| Folder | Content |
|---|---|
| doc/ | the specification (plan.rst), the interface (interface.rst), the review table (design_review.rst), the notes for the array integrator (integration.rst), release 1.4's ECO plan (eco_plan.rst) and the layout picture |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| rtl/, sim/ | the RTL, and simulation models of the SRAM macros and the clock gate cell |
| tb/ | the self-checking testbench (twelve runs) and its workload run on the routed netlist, the four-state reset bench and the scan shift bench |
| tests/ | the model's checks, the bench cases, the patches that the reset simulation must fail on, the LAST and SATURATED faults that sign-off plants, the neighbor accumulator's own bench, and the kept-slot gate monitor with its broken copy |
| constraints/ | one SDC per mode, func and shift |
| flow/, scripts/ | the layout flow's settings and hooks (spare cells and the `scan_en` delay chain among them), the hand-off views' scripts, the project's own checks (floorplan, clock, loops, SLVT share, scan, hold buffers, clock power, SRAM hold, workload figures, hand-off views, the spare strip) and the pin map generator |
| eco/ | release 1.4's ECO as it ran at commit 3751613: its patches, tap finder, stage and make rules, outside the build (eco/README.rst) |
| tools/ | the synthesis script, the make include and the equivalence jobs, with the tools' versions and which tool runs each step (tools/README.rst) |
| signoff/ | the sign-off configuration of the layout (pfe.toml), release 1.4's ECO configuration (pfe_eco.toml, which runs at 3751613), the locked limits and the pending list |
| runs/ | the table of runs, a record of each run that decided something, and the sign-off figures |

## Building and testing

The build needs the installed EDA tools listed in tools/README.rst, the OpenROAD flow scripts in `$FLOW_HOME`, and the
machine's `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

    make test

runs, in order: the model's own checks, every bench run in the simulator, the four-state reset simulation and its three
patched copies that must fail, the neighbor accumulator bench and its broken copy, the gate monitor and its broken
copy, the lock and design checks, the bench with mutants and coverage in the sign-off command, synthesis with its
equivalence proof, the layout through placement with the floorplan check, the early sign-off run on the placed
design, the clock tree and global route with the clock report, detailed routing (which fails on a router marker or
negative slack that signoff/pending does not list), the final netlist's equivalence, the scan shift simulation and its
broken copy, the loop report, the clock report on the final layout, the SLVT share, and last the hand-off views with
their check (`make handoff-ci`). It ends with a count of passed and failed steps. Results go to `build/`. The faults
are planted only by the whole sign-off (`make signoff`), not by `make test`.

`make signoff` rebuilds the layout to GDS, runs the project's scripts and the whole sign-off on it with
signoff/pfe.toml, which plants the LAST and SATURATED faults, and then the scripts that read sign-off's reports. `make
handoff` then writes the hand-off views with the sign-off figures, and `make handoff-check` reads them back.

After a whole sign-off run, `make power-units` splits its workload power by unit and by clock gate into
`build/power/units.txt` and `gates.txt`, `make drop-share` gives the share of the workload's pair slots that the
drop rules drop, from the model, and `make hold-buffers` and `make clock-power` count the hold buffers by class and
the clock network's power on a final layout.

## Hand-off views

`make handoff` writes these into `build/handoff/` from the final database, with `manifest.json`, which names the
commit, the run and every file with its sha256 and source (flow/README.rst, Hand-off views). The notes for the array
integrator are doc/integration.rst; they describe SATURATED and the ID revision, the spare cells, LAST, and the reset
outcomes that releases up to 1.4 miss.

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
for its own reference register (runs/release_1_3_1.rst, Timing models). Release 1.4's views passed both, within 1.7 ps of the router's flat run and
within 6.0 ps of sign-off at SS and 5.6 ps at FF (run 65); release 1.5's pass both, within 1.3 ps of the router's
flat run and within 7.5 ps of sign-off at SS and 4.2 ps at FF (run 72 with the check of 5785f06).
The models carry a setup arc at `rst_n` and `apb_rst_n` from their maximum-delay bounds and the specification's 5%
derate on every clock-to-output arc, which the hand-off script adds where the router's model writer leaves them out,
as the manifest records. `make handoff-check-broken` shows the check failing on three damaged copies, one of them a
model without the reset arc.

## Open items

* The second cause of the overlapping-reset fault, the register block's request synchronizer held at 0 by the core
  reset, has no test of its own: with the bridge's synchronizer mended, no port shows it at the specified clocks and
  reset lengths, so only the reasoning in runs/release_1_5.rst covers it.
* The overlap trials sweep the core reset from 12 ns before to 48 ns after the APB reset and start the write one or two
  APB cycles after the APB reset ends; the cut trials put the reset at three points of each cycle. Neither sweeps
  finer, nor with the APB clock off its rated period.
* Sign-off's mutant run leaves one survivor on release 1.5's RTL, `scan_en` inverted at a stage gate's test enable,
  which no port shows; the gate monitor (`make gating-broken`) catches it, but the monitor reads the RTL's hierarchy
  and is not part of the sign-off bench, so sign-off counts 29 of 30.
* The ID reads 0x50FE0102 as on release 1.4, so a host cannot tell release 1.5 from release 1.4 by the ID.
* The hold buffer goals: SRAM inputs (3,202 against release 1.3's 3,010), ports (1,229 against 1,184), all (9,113
  against 8,433) and the units' register paths against release 1.3's goal (3,017 against 2,546) are missed; scan (665
  against 752) and the units against release 1.3 (3,017 against 3,592) are met (runs/release_1_5.rst). The `scan_en`
  chain adds 16 buffers that the report does not count as hold buffers.
* The power goal of release 1.3.1 is missed: 100.8 mW on the streaming window against release 1.2's 97.3 mW, from
  the clock network (runs/release_1_3_1.rst, Clock power).
* The hand-off check's spread of the reference register's latency is the router's flat run's for its own reference
  register, which sign-off does not give for its register; on release 1.3's layout the two differed by 1.3 ps.
* The FIFO entries have no clock gate in synthesis, so LAST's bits take the core tree's leaf nets, not a write gate.
  `force_data[96]` may be 1, or unknown after power-up, between records, which the interface allows.
* The LAST and SATURATED faults are planted by the whole sign-off (`make signoff`) only; CI does not run them.
* No run catches the request-state term of the read data load of `u_apb.apb_prdata` stuck at 1, which the mutant
  draw does not include. At the specified clocks it shows nowhere at the ports (tb/README.rst).
* The top-level bench cannot reach the neighbor site's `operand_written` term of SATURATED: a slot that does not write
  back carries a zero force, which never clamps. The neighbor accumulator's own bench checks it.
* Only the drops run checks SATURATED after each region pair of the saturation case and the cycle-level cases; the
  other runs check it at their end. The sweep of a set against a clear rests on the APB clock being exactly four core
  periods, and the core reset case does not sweep the reset across one event.
* The top-level bench has no case with one neighbor beat and a credit gap, so it does not reach the forward
  select's current bit; `make nacc` covers it. A probe also found that the top-level bench passes with the neighbor
  accumulator's `busy` tied low; the unit bench fails on it (tb/README.rst).
* The synthesized size is above the plan's 110,000 cells, for the reason given in runs/first_synthesis.rst.
* The enable of each cloned clock gate stays one register that drives its copies through repair buffers, rather than a
  register beside each copy (flow/README.rst).
* The power of an engine that waits between region pairs (42.8 mW) is derived from the whole-run and window energies
  of release 1.1's layout, not measured by a run of its own; no run measured an engine held in reset or with its clock
  stopped (runs/power.rst).
* Timing and power of the SRAM macros rest on their typical view with a 10% derate and on the specification's 1.5 mW per
  macro. The SRAM input pins carry 20 ps of extra hold margin from the layout for that reason (runs/closure.rst).
* Sign-off's DRC ran on 103 of the die's 512 windows, its own draw. The other windows were not run.
* The scan shift simulation checks chain order and polarity without delays; shift timing, `scan_en`'s included, rests
  on sign-off's shift mode. No capture cycle was simulated.
