# Bogra-PFE

Bogra-PFE is the Buckingham-Coulomb pair-force engine of a molecular-dynamics accelerator, one of 48 in its compute
array. It takes a home region of up to 128 particles and a neighbor region of up to 512 on a 128-bit stream, evaluates
every pair in two FP32 pair lanes at one pair per lane per cycle, and returns the partial force on each particle. The
block is flat on ASAP7 at 1.4 GHz with 16 SRAM macros. It is not signed off: it has been placed, clock-tree built and
routed, but the first detailed route ends with 1,959 router markers at the register files' pin edges, and the GDS and the
sign-off run are still to come.

![Placed layout of pfe: lane 0 macros along the south edge, lane 1 along the north edge, home buffers at the west](doc/images/pfe_placed.png)

The picture is the placed design of run 5 (commit 6a2a978), drawn by scripts/layout_picture.tcl (`make layout-picture`) and scaled to 900 pixels wide.

## Targets

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| core clock, setup at SS | 0.714 ns | +11.8 ps worst slack, 0 TNS, after global route | run 6, cd3861d | before sign-off |
| home accumulate loop | one cycle | +56.9 ps | run 5, 6a2a978 | placed only |
| neighbor read-modify-write loop | one cycle | +97.2 ps | run 5, 6a2a978 | placed only |
| hold at SS and FF | 0 ps | +27.9 ps SS, +10.0 ps FF, after global route | run 6, cd3861d | before sign-off |
| pair_cycles (one full region pair) | 32,768 | 32,768 | bench workload, 6a2a978 | met in RTL |
| region_cycles (sustained) | 33,536 | 33,337 | bench workload, 6a2a978 | met in RTL |
| synthesized cells | plan 110,000 (limit 240,000) | 116,506 | run 5, 6a2a978 | over the plan, see runs/first_synthesis.rst |
| SLVT share | 28% of cells | 12.4% of the routed cells (fill and taps aside), 17.3% synthesized | runs 7 and 5 | met so far |
| outline | 2:1, 62% at the floorplan | 1.975:1, 62.0% | run 5, 6a2a978 | met |
| macros | 16 | 16 | run 5, 6a2a978 | met |
| clock insertion and skew | 320 to 380 ps, 60 ps | 336 to 365 ps at SS, 28.5 ps skew | run 6, cd3861d | met before routing |
| static IR drop | 3% per rail | not measured | . | open |
| routing layers | M1 to M7 | no signal above M7; 1,959 router markers | run 7, 51d5309 | open |
| DRC and LVS | clean | no GDS yet | . | open |

The slacks of run 6 use wires estimated from the global routes, the loops' figures are from placement with ideal
clocks, and all of them rest on the macros' typical timing view with a 10% derate, so they
are estimates. Every check that waits for a routed layout is listed in signoff/pending.

## What is here

| Folder | Content |
|---|---|
| doc/ | the specification (plan.rst), the interface (interface.rst) and the review table (design_review.rst) |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| rtl/, sim/ | the RTL, and simulation models of the SRAM macros and the clock gate cell |
| tb/ | the self-checking testbench, eleven runs |
| constraints/ | one SDC per mode, func and shift |
| flow/, scripts/ | floorplan, power grid, pins, scan and placement scripts, the floorplan check and the picture |
| tools/ | the synthesis script, the make include and the equivalence job, with the tools' versions |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

The build needs the installed EDA tools listed in tools/README.rst, the OpenROAD flow scripts in `$FLOW_HOME`, and the
machine's `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

    make test

runs the model's own checks, every bench run in the simulator, the bench and mutants in the sign-off command, the lock
and design checks, synthesis with its equivalence proof, the layout through placement with the floorplan check, and
the early sign-off run on the placed design, then the clock tree and global route with the clock report, and fails on
negative slack after global route. `make signoff` runs the whole sign-off, which fails today on the items in
signoff/pending. Results go to `build/`.

## Open items

* The router markers at the register files' pins (runs/first_detailed_route.rst), then the GDS and the full sign-off.
* Three control mutants survive (tb/README.rst gives each and why), while both mutant bars pass.
* The synthesized size is above the plan's 110,000 cells, for the reason given in runs/first_synthesis.rst.
* The RTL is not frozen.
