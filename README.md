# Bogra-PFE

Bogra-PFE is the Buckingham-Coulomb pair-force engine of a molecular-dynamics accelerator, one of 48 in its compute
array. It takes a home region of up to 128 particles and a neighbor region of up to 512 on a 128-bit stream, evaluates
every pair in two FP32 pair lanes at one pair per lane per cycle, and returns the partial force on each particle. The
block is flat on ASAP7 at 1.4 GHz with 16 SRAM macros.

The block is signed off, and release 1.2 is commit f4ebe08. It adds the LAST flag of the force stream
(`force_data[96]`, set on each region pair's last record) to release 1.1.1 as an ECO on release 1.1.1's routed
database, with release 1.1.1's RTL, scripts and layout left as they were. From a clean checkout of it with an empty
build folder, `make signoff SIGNOFF_ARGS=--release` rebuilt release 1.1.1's layout and signed it off with
signoff/pfe.toml, built the ECO on it and signed that off with signoff/pfe_eco.toml, both ending with `SIGNOFF PASS`
and the project's own scripts passing beside them, and `make handoff` built the hand-off views of the ECO's layout,
which `make handoff-check` passed, and each damaged copy failed the check as it must (runs/release.rst, run 27). The figures below come from run 26, the record run of commit
ed96d0f (runs/eco.rst).

| Release | Commit | Contains | Power, streaming window | Power, whole-run average |
|---|---|---|---|---|
| 1.0 | 8e389e1 | the first signed-off layout (run 13) and its hand-off views | 213.7 mW, drop 3.51% on VDD, over the limit (run 21, patched copy) | 122.6 mW |
| 1.1 | 7896271 | kept-slot gating of the lanes, table and register file accesses only for kept pairs, a clock tree sized by load, timing models with reset arcs and derated outputs (run 18) | 97.2 mW (run 20, same layout) | 67.7 mW |
| 1.1.1 | 3b393ac | power and drop judged on the workload's streaming window, the bench's two window figures, the power goal restated on the window, and release 1.1's layout unchanged (run 22) | 97.2 mW, drop 1.68% on VDD | 67.7 mW (run 18) |
| 1.2 | f4ebe08 | LAST on `force_data[96]`, made as an ECO on release 1.1.1's database: 18 flops, 121 gates and a port buffer added, a tie cell removed, no start cell moved (run 26) | 97.3 mW, drop 1.68% on VDD | not measured |

Releases 1.0 and 1.1 stay rebuildable from their own commits: `make layout-final` on a clean checkout of 8e389e1
gives run 13's DEF byte for byte, and on 7896271 run 18's final netlist and DEF (runs/release.rst). Release 1.1.1's
sources are unchanged in release 1.2, whose `make layout-final` gave run 22's DEF byte for byte in run 26.

The ECO changed only the drain's output path: bit 106 of the 16 FIFO entries and of the output stage's two registers,
their data cones, the port buffer of `force_data[96]` in place of its tie cell, the 18 new sinks on existing clock
leaf nets, chain 14 (1,892 to 1,910 flops), and the 194 nets that the router took up again. It left every start cell
in place, the ports, pins and outline, the clock tree's cells, and every other chain (runs/eco.rst).

![Routed layout of pfe: lane 0 macros along the south edge, lane 1 along the north edge, home buffers at the west](doc/images/pfe_routed.png)

The picture is the routed design of run 18 (commit 5c2f667), the layout of releases 1.1 and 1.1.1, which the ECO of
release 1.2 changed only by its 140 cells beside the drain, drawn by scripts/layout_picture.tcl
(`make layout-picture-final`) and scaled to 900 pixels wide with ImageMagick's `convert -resize 900x`. The supply
straps are hidden.

## Targets

Figures are from run 26, the whole sign-off run of commit ed96d0f (release 1.2's record run), on the ECO's database with
signoff/pfe_eco.toml, or from the project's script that the row names, run on the ECO's database or the patched copy in
the same `make signoff`. The same run signed off release 1.1.1's database with the figures of run 22. Release 1.0's
figures (run 13, commit 32e3199) are in runs/closure.rst.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| core clock, setup at SS | 0.714 ns | +22.1 ps worst slack, both modes | sign-off | met |
| hold at SS, TT and FF | 0 ps | +25.7 ps SS, +16.4 ps TT, +8.4 ps FF | sign-off | met |
| hold at the SRAM input pins | 15 ps at SS and FF, both modes | +71.7 ps SS, +24.9 ps FF (estimates) | `make eco-macro-hold`, sign-off's tables | met |
| home accumulate loop | one cycle | +41.9 ps at SS, extracted | `make eco-loops` | met |
| neighbor read-modify-write loop | one cycle | +78.9 ps at SS, extracted | `make eco-loops` | met |
| clock insertion, late arrival at SS | 380 ps at every flop and macro clock pin | 344.9 to 367.2 ps (`clk`), 100.2 to 101.5 ps (`apb_clk`); the 18 new flops 354.2 to 360.5 ps | `make eco-final-clock` | met |
| window start, early arrival at SS | 295 ps at every sink of `clk` | 300.6 ps and later | `make eco-final-clock` | met |
| skew of late arrivals | 60 ps | 22.3 ps at SS, 15.6 ps at FF | `make eco-final-clock` | met |
| clock slew | 60 ps | 33.2 ps | sign-off | met |
| pair_cycles (one full region pair) | 32,768 | 32,768 on the patched RTL and on the ECO's netlist | sign-off bench, `make eco-workload` | met |
| region_cycles (sustained) | 33,536 | 33,337 on the patched RTL and on the ECO's netlist, as the model predicts | sign-off bench, `make eco-workload` | met |
| power on the workload's streaming window at TT | project goal 192 mW, 90% of release 1.0's 213.7 mW there | 97.3 mW (estimate; release 1.1.1 97.2 mW); averaged over the whole workload run, release 1.1.1 67.7 mW, release 1.0 122.6 mW | sign-off | met |
| static IR drop, at the streaming window's power | 3% per rail | 1.68% VDD, 1.39% VSS at 97.3 mW (release 1.0's layout: 3.51% VDD, over the limit) | sign-off | met |
| routing layers | M1 to M7 | 0 nets above M7, 0 opens, 0 shorts, 0 router markers | sign-off | met |
| DRC and LVS | no class beyond a stock block's | pass | sign-off | met |
| coverage | 90% of lines and branches | 100% of lines, 98.4% of branches | sign-off | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off | met |
| SLVT share | 28% of cells | 11.0% of placed cells (15,076 of 136,558); 16.0% of the patched copy's synthesized cells | `make eco-slvt`, synthesis | met |
| synthesized cells | plan 110,000, sign-off limit 240,000 | release 1.1.1 116,857 (116,186 without buffers and ties); the patched copy 116,828 (116,267) | sign-off | over the plan, see runs/first_synthesis.rst |
| outline | 2:1, 62% at the floorplan | core 305.856 x 153.360 um (1.994:1), frozen; 62.1% for the patched copy's netlist; die 48,909 um2 | sign-off, `make eco-layout-check` | met |
| macros | 16, at least 11,400 um2 | 16, 11,441 um2 | sign-off | met |
| scan chains | 16, balanced within 5% | 15 core chains of 1,891 to 1,910 flops (chain 14 holds the 18 new flops), APB chain of 90, each flushed | `make eco-scan` | met |
| ECO frozen against release 1.1.1's database | ports, pins and their order, outline, placement, clock tree | unchanged but for the tie cell removed and the 18 new clock sinks, both listed with their reason | sign-off (frozen) | met |
| ECO size, the configuration's own goals | cells added 140, removed 1, moved 0, nets rerouted 243 (runs/eco.rst) | 140 added, 1 removed, 0 moved, 0 resized, 194 nets rerouted | sign-off (frozen, goals) | met |
| ECO equivalence | ECO netlist against the patched copy's synthesis, and against the patched RTL | every output, register, clock, reset and macro input proved equal, with `scan_en` at 0 | sign-off (equiv, rtl), `make eco-final-equiv` | met |

Timing through the SRAM macros rests on their typical view with a 10% derate, and their power on the 1.5 mW per
macro that the specification counts, so those paths, the power and the drop are estimates, as sign-off notes.

Power and drop are judged on the workload's streaming window (specification, Power): from the loader's first particle
beat after the register loading to the force port's last record, 95.5 us of the run's 208.6 us. Up to release 1.1
sign-off averaged them over the whole run, whose first 112.5 us load registers and tables over APB. The project's goal
was then 110 mW, 10% under release 1.0's whole-run average of 122.6 mW, and release 1.1 met it there at 67.7 mW. An
engine that waits for its next region pair takes about 42.8 mW, derived from the two measures of one layout
(runs/power.rst). Release 1.0's layout exceeds the specification's drop limit on the window: 3.51% on VDD at
213.7 mW, measured on a patched copy of release 1.0 with only the window added (run 21). It was signed off on the
whole-run average, at which it dropped 1.94%.

The project's scripts that ran beside sign-off on release 1.1.1's database, all passing: the four-state reset
simulation and its three patched copies that must fail, the neighbor accumulator bench and its broken copy, the scan
shift simulation of every chain and its broken copy, the clock report, the loop report, the SLVT share, the floorplan
check, the final netlist's equivalence, the workload run on the routed netlist and its copies with a wrong prediction
and without the window's end, the hold buffer report, the SRAM hold figure, and the power unit table and its broken
copy. On the patched copy and the ECO's database, all passing: the model's checks and every bench run in the simulator
(the one-lane run among them), the four-state reset simulation, the neighbor accumulator bench and its broken copy, the
scan shift simulation and its broken copy, the clock and loop reports, the SLVT share, the floorplan check, the ECO
netlist's equivalence, the workload run and its two broken copies, the SRAM hold figure, the power unit table and its
broken copy, and the list of moved endpoint slacks (runs/eco.rst). The reset simulation's broken copies and the hold
buffer report ran on release 1.1.1 alone, since the ECO changes neither.

Run times on this machine (15 cores, the router at 8 threads): release 1.2's release run took 84.7 minutes with the
views and their checks, run 26's `make signoff SIGNOFF_ARGS=--record`, both configurations, 81.4 minutes from an empty
build folder, `make eco` 44 s, a CI rehearsal with the ECO's steps
28.8 minutes beside run 26, run 22's `make signoff SIGNOFF_ARGS=--record` (release 1.1.1 alone) 31.7 minutes, release 1.1.1's release run 42.4 minutes with the views and their checks
(release 1.1's: 39.0), the workload run on the routed netlist 110 s of its 4,800 s limit, and the layout alone (`make
layout-final`) 3.5 minutes. A rebuild of release 1.0 on another
machine took 93 minutes for `make signoff` and 1,185 s for the workload run.

## RTL freeze

The RTL was frozen at commit 6a2a978 for release 1.0. Release 1.1 changed it for power, with the power record of run
13 as the reason (runs/power.rst): the specification's change (Kept-slot gating) was reviewed before its RTL, and the
findings stand in doc/design_review.rst (K1 to K7). A later change to rtl/ needs a reason from a report, a review or a
failing test. Release 1.2 leaves rtl/ as release 1.1.1 has it: its change stands in eco/rtl.patch, reviewed with the
specification's change and the ECO plan before the patch (L1 to L9), and the lock holds the committed RTL, constraints,
model and benches.

The outline was derived at the freeze from the frozen netlist: its cells and macros take 29,067.7 um2, which at the
specification's 62% utilization asks for a core of 46,883 um2. At the 2:1 aspect the core is 153.1 um tall, rounded to
153.360 um, a multiple of 2.16 um (eight rows), and the width is rounded to the 0.432 um grid: 305.856 um. The core is
305.856 x 153.360 um (46,906 um2, 1.994:1) and the die, 2.16 um wider on every side, is 310.176 x 157.680 um (48,909
um2). The floorplan holds that core as a setting (`CORE_SIZE` in flow/config.mk). The specification's limits hold the
die area as a goal, and signoff/pfe.toml the core area and the power.

## What is here

| Folder | Content |
|---|---|
| doc/ | the specification (plan.rst), the interface (interface.rst), the review table (design_review.rst), the notes for the array integrator (integration.rst) and the layout picture |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| rtl/, sim/ | the RTL, and simulation models of the SRAM macros and the clock gate cell |
| tb/ | the self-checking testbench (twelve runs) and its workload run on the routed netlist, the four-state reset bench and the scan shift bench |
| tests/ | the model's checks, the bench cases, the patches that the reset simulation must fail on, and the neighbor accumulator's own bench |
| constraints/ | one SDC per mode, func and shift |
| flow/, scripts/ | the layout flow's settings and hooks, the hand-off views' scripts, the project's own checks (floorplan, clock, loops, SLVT share, scan, hold buffers, SRAM hold, workload figures, hand-off views) and the pin map generator |
| eco/ | release 1.2's change as patches to the RTL, the model and the bench, and the ECO stage that brings it into release 1.1.1's database (eco/README.rst) |
| tools/ | the synthesis script, the make include and the equivalence jobs, with the tools' versions and steps |
| signoff/ | the sign-off configurations of release 1.1.1 (pfe.toml) and of the ECO (pfe_eco.toml), the locked limits of each and the pending list |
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
final layout, the SLVT share, then for release 1.2 the patched copy's model checks and bench runs in the simulator, the
ECO configuration's lock and design checks, the patched bench with mutants and coverage in the sign-off command, the
ECO stage on the routed database, the ECO netlist's equivalence with the patched copy's synthesis and of that with the
patched RTL, and the scan shift simulation of the ECO's chains, and last the hand-off views of the ECO's layout with
their check (`make handoff-ci`). It ends with a count of passed and failed steps.
Results go to `build/`.

`make signoff` rebuilds release 1.1.1's layout to GDS, runs the project's scripts and the whole sign-off on it with
signoff/pfe.toml, then builds the ECO on that database (`make eco`), runs the project's scripts on the patched copy and
the ECO's layout, and the whole sign-off of the ECO with signoff/pfe_eco.toml. `make handoff` then writes the hand-off
views of the ECO's layout, the released design, with its sign-off figures, and `make handoff-check` reads them back.

After a whole sign-off run, `make power-units` splits its workload power by unit and by clock gate into
`build/power/units.txt` and `gates.txt`, and `make drop-share` gives the share of the workload's pair slots that the
drop rules drop, from the model.

## Hand-off views

`make handoff` writes these into `build/handoff/` from the ECO's database, with `manifest.json`, which names the
commit, the run, release 1.1.1's final database that the ECO started from, and every file with its sha256 and source
(flow/README.rst, Hand-off views). From release 1.2 the timing models carry a clock-to-output arc at `force_data[96]`. The notes for the array integrator are
doc/integration.rst.

| View | File |
|---|---|
| GDS, with the 16 SRAM macros as empty cells under their own names (the kit ships no layout for them) | `pfe.gds` |
| abstract LEF: outline, signal pins, supply pins on M9, M1 to M7 blocked, the M8 straps as drawn | `pfe.lef` |
| Liberty timing models in func mode at SS and FF, from the extracted layout, with reset arcs and derated outputs | `pfe_func_ss.lib`, `pfe_func_ff.lib` |
| final netlist without and with physical cells | `pfe.v`, `pfe_physical.v` |
| parasitics at SS and FF | `pfe_ss.spef`, `pfe_ff.spef` |
| constraints of both modes, as sign-off reads them | `pfe_func.sdc`, `pfe_shift.sdc` |
| run records and sign-off figures | `runs/`, `signoff_figures.json` |

`make handoff-check` links the abstract with the netlist, compares the pins of the abstract, the models and the
netlists, and times the ports on each model against the functional budgets. The result must agree with the router's
own flat run of the layout within 3 ps and, after a whole sign-off run, with sign-off's port slacks within 16 ps.
The models carry a setup arc at `rst_n` and `apb_rst_n` from their maximum-delay bounds and the specification's 5%
derate on every clock-to-output arc, which the hand-off script adds where the router's model writer leaves them out,
as the manifest records. `make handoff-check-broken` shows the check failing on three damaged copies, one of them a
model without the reset arc.

## Open items

* No mutant of sign-off's draw falls in the LAST logic. Eight LAST faults made by hand each failed at least one run
  (runs/eco.rst), but they are not part of the build.
* The FIFO entries have no clock gate in synthesis, so their new bits take the core tree's leaf nets, not a write
  gate. `force_data[96]` may be 1, or unknown after power-up, between records, which the interface now allows.
* The ECO's new cells sit in the base layers, since release 1.1.1 carries no spare cells (runs/eco.rst, Spares).

* No run catches the request-state term of the read data load of `u_apb.apb_prdata` stuck at 1, which the mutant
  draw does not include. At the specified clocks it shows nowhere at the ports (tb/README.rst).
* The top-level bench has no case with one neighbor beat and a credit gap, so it does not reach the forward
  select's current bit; `make nacc` covers it. A probe also found that the top-level bench passes with the neighbor
  accumulator's `busy` tied low; the unit bench fails on it (tb/README.rst).
* The synthesized size is above the plan's 110,000 cells, for the reason given in runs/first_synthesis.rst.
* The enable of each cloned clock gate stays one register that drives its copies through repair buffers, rather than a
  register beside each copy (flow/README.rst).
* The stage gates put consecutive lane stages on different gate copies, so hold buffers rose from 8,433 to 12,207
  (0.6 mW); the inverters at flop outputs and the SLVT cells were measured and left (runs/power.rst).
* The power of an engine that waits between region pairs (42.8 mW) is derived from the whole-run and window energies
  of one layout, not measured by a run of its own, and no run measured an engine held in reset or with its clock
  stopped (runs/power.rst).
* Timing and power of the SRAM macros rest on their typical view with a 10% derate and on the specification's 1.5 mW per
  macro. The SRAM input pins carry 20 ps of extra hold margin from the layout for that reason (runs/closure.rst).
* Sign-off's DRC ran on 103 of the die's 512 windows, its own draw. The other windows were not run.
* The scan shift simulation checks chain order and polarity without delays; shift timing rests on sign-off's shift
  mode. No capture cycle was simulated.
