# Bogra-PFE

Bogra-PFE is the Buckingham-Coulomb pair-force engine of a molecular-dynamics accelerator, one of 48 in its compute
array. It takes a home region of up to 128 particles and a neighbor region of up to 512 on a 128-bit stream, evaluates
every pair in two FP32 pair lanes at one pair per lane per cycle, and returns the partial force on each particle. The
block is flat on ASAP7 at 1.4 GHz with 16 SRAM macros.

The block is signed off, and release 1.0 is commit 8e389e1. From a clean checkout of it with an empty build folder,
`make signoff SIGNOFF_ARGS=--release` ended with `SIGNOFF PASS` (29 checks passed, 5 not applicable) and the project's
own scripts passing beside it (below), and `make handoff` built the hand-off views, which `make handoff-check` passed
(runs/release.rst). Every figure equalled those of the earlier sign-off run of commit 32e3199 on the same layout,
run 13, which wrote runs/signoff.csv (runs/closure.rst). The RTL is frozen.

![Routed layout of pfe: lane 0 macros along the south edge, lane 1 along the north edge, home buffers at the west](doc/images/pfe_routed.png)

The picture is the routed design of run 13 (commit 07e7fa4), drawn by scripts/layout_picture.tcl
(`make layout-picture-final`) and scaled to 900 pixels wide with ImageMagick's `convert -resize 900x`. The supply
straps are hidden.

## Targets

Figures are from the whole sign-off run on run 13 (commit 32e3199), or from the project's script that the row names,
run beside it in the same `make signoff`. The release run of commit 8e389e1 gave the same figures.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| core clock, setup at SS | 0.714 ns | +23.2 ps worst slack, both modes | sign-off | met |
| hold at SS, TT and FF | 0 ps | +30.3 ps SS, +16.8 ps TT, +9.0 ps FF | sign-off | met |
| hold at the SRAM input pins | 15 ps at SS and FF, both modes | +71.7 ps SS, +31.1 ps FF (estimates) | `make macro-hold`, sign-off's tables | met |
| home accumulate loop | one cycle | +60.4 ps at SS, extracted | `make loops` | met |
| neighbor read-modify-write loop | one cycle | +105.5 ps at SS, extracted | `make loops` | met |
| clock insertion, late arrival at SS | 380 ps at every flop and macro clock pin | 345.1 to 372.6 ps (`clk`), 77.2 to 78.7 ps (`apb_clk`) | `make final-clock` | met |
| window start, early arrival at SS | 295 ps at every sink of `clk` | 304.1 ps and later | `make final-clock` | met |
| skew of late arrivals | 60 ps | 27.5 ps at SS, 25.7 ps at FF | `make final-clock` | met |
| clock slew | 60 ps | 26.4 ps | sign-off | met |
| pair_cycles (one full region pair) | 32,768 | 32,768 on the RTL and on the routed netlist | sign-off bench, `make workload` | met |
| region_cycles (sustained) | 33,536 | 33,337 on the RTL and on the routed netlist, as the model predicts | sign-off bench, `make workload` | met |
| static IR drop | 3% per rail | 1.94% VDD, 1.60% VSS at 122.6 mW | sign-off | met |
| routing layers | M1 to M7 | 0 nets above M7, 0 opens, 0 shorts, 0 router markers | sign-off | met |
| DRC and LVS | no class beyond a stock block's | pass | sign-off | met |
| coverage | 90% of lines and branches | 100% of lines, 98.4% of branches | sign-off | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off | met |
| SLVT share | 28% of cells | 18.5% of placed cells | `make slvt` | met |
| synthesized cells | plan 110,000, sign-off limit 240,000 | 116,490 (115,777 without buffers and ties) | sign-off | over the plan, see runs/first_synthesis.rst |
| outline | 2:1, 62% at the floorplan | core 305.856 x 153.360 um (1.994:1), 62.0%; die 48,909 um2 | sign-off, `make layout-check` | met |
| macros | 16, at least 11,400 um2 | 16, 11,441 um2 | sign-off | met |
| scan chains | 16, balanced within 5% | 15 core chains of 1,886 or 1,887 flops, APB chain of 90, each flushed | `make scan` | met |

Timing through the SRAM macros rests on their typical view with a 10% derate, and their power on the 1.5 mW per
macro that the specification counts, so those paths, the power and the drop are estimates, as sign-off notes.

The project's scripts that ran beside sign-off, all passing: the four-state reset simulation and its three patched
copies that must fail, the scan shift simulation of every chain and its broken copy, the clock report, the loop
report, the SLVT share, the floorplan check, the final netlist's equivalence, the workload run on the routed netlist
and its copy with a wrong prediction, the hold buffer report and the SRAM hold figure.

## RTL freeze

The RTL is frozen at commit 6a2a978, the last commit that changed rtl/, and this freeze is declared with the
sign-off run of commit 8b7284b. The first full pass (runs 8 to 11) asked for no RTL change: routing, sign-off, the
scan shift and the reset simulations and the review table pass on it. A later change to rtl/ needs a reason from a
report, a review or a failing test.

The outline is the one the floorplan script derives from the synthesized netlist. The cells and macros of run 5's
netlist take 29,067.7 um2, which at the specification's 62% utilization asks for a core of 46,883 um2. At the 2:1
aspect the core is 153.1 um tall, rounded to 153.360 um, a multiple of 2.16 um (eight rows), and the width is rounded
to the 0.432 um grid: 305.856 um. The core is 305.856 x 153.360 um (46,906 um2, 1.994:1) and the die, 2.16 um wider on
every side, is 310.176 x 157.680 um (48,909 um2). The specification's limits hold the die area as a goal from the freeze on, and signoff/pfe.toml the core area.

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
| tools/ | the synthesis script, the make include and the equivalence jobs, with the tools' versions and steps |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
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
final layout, the SLVT share, and the hand-off views of that layout with their check (`make handoff-ci`). It ends with a
count of passed and failed steps.
Results go to `build/`.

`make signoff` rebuilds the layout to GDS, runs the project's scripts and then the whole sign-off, about 40 minutes
on this machine. `make handoff` then writes the hand-off views of the final layout, with the sign-off figures, and
`make handoff-check` reads them back.

After a whole sign-off run, `make power-units` splits its workload power by unit and by clock gate into
`build/power/units.txt` and `gates.txt`, and `make drop-share` gives the share of the workload's pair slots that the
drop rules drop, from the model.

## Hand-off views

`make handoff` writes these into `build/handoff/`, with `manifest.json`, which names the commit, the run, and every
file with its sha256 and source (flow/README.rst, Hand-off views). The notes for the array integrator are
doc/integration.rst.

| View | File |
|---|---|
| GDS, with the 16 SRAM macros as empty cells under their own names (the kit ships no layout for them) | `pfe.gds` |
| abstract LEF: outline, signal pins, supply pins on M9, M1 to M7 blocked, the M8 straps as drawn | `pfe.lef` |
| Liberty timing models in func mode at SS and FF, from the extracted layout | `pfe_func_ss.lib`, `pfe_func_ff.lib` |
| final netlist without and with physical cells | `pfe.v`, `pfe_physical.v` |
| parasitics at SS and FF | `pfe_ss.spef`, `pfe_ff.spef` |
| constraints of both modes, as sign-off reads them | `pfe_func.sdc`, `pfe_shift.sdc` |
| run records and sign-off figures | `runs/`, `signoff_figures.json` |

`make handoff-check` links the abstract with the netlist, compares the pins of the abstract, the models and the
netlists, and times the ports on each model against the functional budgets. The result must agree with the router's
own flat run of the layout within 3 ps and, after a whole sign-off run, with sign-off's port slacks within 16 ps.
`make handoff-check-broken` shows the check failing on two damaged copies.

## Open items

* No run catches the request-state term of the read data load of `u_apb.apb_prdata` stuck at 1, which the mutant
  draw does not include. At the specified clocks it shows nowhere at the ports (tb/README.rst).
* The synthesized size is above the plan's 110,000 cells, for the reason given in runs/first_synthesis.rst.
* The enable of each cloned clock gate stays one register that drives its copies through repair buffers, rather than a
  register beside each copy (flow/README.rst).
* Timing and power of the SRAM macros rest on their typical view with a 10% derate and on the specification's 1.5 mW per
  macro. The SRAM input pins carry 20 ps of extra hold margin from the layout for that reason (runs/closure.rst).
* Sign-off's DRC ran on 103 of the die's 512 windows, its own draw. The other windows were not run.
* The scan shift simulation checks chain order and polarity without delays; shift timing rests on sign-off's shift
  mode. No capture cycle was simulated.
* The timing models carry no arc at `rst_n` and `apb_rst_n`, whose wires the constraints bound by a maximum delay
  that the model writer does not keep, and their clock-to-output arcs carry no derate (flow/README.rst).
* The clock tree of run 13 takes 18.2 mW on the workload, against 13.5 mW in run 11, for its skew bound of 20 ps.
