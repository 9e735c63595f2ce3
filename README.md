# Bogra-PFE

Bogra-PFE is the Buckingham-Coulomb pair-force engine of a molecular-dynamics accelerator, one of 48 in its compute
array. It takes a home region of up to 128 particles and a neighbor region of up to 512 on a 128-bit stream, evaluates
every pair in two FP32 pair lanes at one pair per lane per cycle, and returns the partial force on each particle. The
block is flat on ASAP7 at 1.4 GHz with 16 SRAM macros.

The block is signed off: the whole sign-off run at commit 74df055, on the layout of run 11 (commit 8b7284b), ends
with `SIGNOFF PASS` (29 checks passed, 5 not applicable), and the project's own scripts pass beside it (the
four-state reset simulation, the scan shift simulation of every chain, the clock report, the loop report, the SLVT
share, the floorplan check and the final netlist's equivalence). The RTL is frozen (below). The record of the run is
runs/first_full_pass.rst.

![Routed layout of pfe: lane 0 macros along the south edge, lane 1 along the north edge, home buffers at the west](doc/images/pfe_routed.png)

The picture is the routed design of run 11 (commit 8b7284b), drawn by scripts/layout_picture.tcl
(`make layout-picture-final`) and scaled to 900 pixels wide with ImageMagick's `convert -resize 900x`. The supply
straps are hidden.

## Targets

Figures are from the whole sign-off run on run 11 (commit 8b7284b), unless the row names another source.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| core clock, setup at SS | 0.714 ns | +22.5 ps worst slack, both modes | sign-off, 74df055 | met |
| hold at SS, TT and FF | 0 ps | +29.7 ps SS, +15.9 ps TT, +5.8 ps FF | sign-off, 74df055 | met |
| home accumulate loop | one cycle | +58.5 ps at SS, extracted | `make loops`, run 11 | met |
| neighbor read-modify-write loop | one cycle | +82.3 ps at SS, extracted | `make loops`, run 11 | met |
| clock insertion and skew | 320 to 380 ps, 60 ps | 342.0 to 369.8 ps at SS, 27.8 ps skew | `make final-clock`, run 11 | met |
| clock slew | 60 ps | 32.6 ps | sign-off, 74df055 | met |
| pair_cycles (one full region pair) | 32,768 | 32,768 | sign-off bench, 74df055 | met |
| region_cycles (sustained) | 33,536 | 33,337 | sign-off bench, 74df055 | met |
| static IR drop | 3% per rail | 1.91% VDD, 1.58% VSS at 118.4 mW | sign-off, 74df055 | met |
| routing layers | M1 to M7 | 0 nets above M7, 0 opens, 0 shorts, 0 router markers | sign-off, 74df055 | met |
| DRC and LVS | no class beyond a stock block's | pass | sign-off, 74df055 | met |
| coverage | 90% of lines and branches | 100% of lines, 98.4% of branches | sign-off, 74df055 | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off bench, 4db243e | met |
| SLVT share | 28% of cells | 16.3% (fill, taps and macros aside) | `make slvt`, run 11 | met |
| synthesized cells | plan 110,000, sign-off limit 240,000 | 116,490 (115,780 without buffers and ties) | sign-off, 74df055 | over the plan, see runs/first_synthesis.rst |
| outline | 2:1, 62% at the floorplan | core 305.856 x 153.360 um (1.994:1), 62.0% | run 11 | met |
| macros | 16, at least 11,400 um2 | 16, 11,441 um2 | sign-off, 74df055 | met |
| scan chains | 16, balanced within 5% | 15 core chains of 1,886 or 1,887 flops, APB chain of 90 | `make scan`, run 11 | met |

Timing through the SRAM macros rests on their typical view with a 10% derate, and their power on the 1.5 mW per
macro that the specification counts, so those paths and the drop are estimates, as sign-off notes.

## RTL freeze

The RTL is frozen at commit 6a2a978, the last commit that changed rtl/, and this freeze is declared with the
sign-off run of commit 8b7284b. The first full pass (runs 8 to 11) asked for no RTL change: routing, sign-off, the
scan shift and the reset simulations and the review table pass on it. A later change to rtl/ needs a reason from a
report, a review or a failing test.

The outline is the one the floorplan script derives from the synthesized netlist. The cells and macros of run 5's
netlist take 29,067.7 um2, which at the specification's 62% utilization asks for a core of 46,883 um2. At the 2:1
aspect the core is 153.1 um tall, rounded to 153.360 um, a multiple of 2.16 um (eight rows), and the width is rounded
to the 0.432 um grid: 305.856 um. The core is 305.856 x 153.360 um (46,906 um2, 1.994:1) and the die, 2.16 um wider on
every side, is 310.176 x 157.680 um (48,909 um2). signoff/pfe.toml holds both areas as goals from the freeze on.

## What is here

| Folder | Content |
|---|---|
| doc/ | the specification (plan.rst), the interface (interface.rst), the review table (design_review.rst), the notes for the array integrator (integration.rst) and the layout picture |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| rtl/, sim/ | the RTL, and simulation models of the SRAM macros and the clock gate cell |
| tb/ | the self-checking testbench (twelve runs) and its workload run on the routed netlist, the four-state reset bench and the scan shift bench |
| tests/ | the model's checks, the bench cases and the patches that the reset simulation must fail on |
| constraints/ | one SDC per mode, func and shift |
| flow/, scripts/ | the layout flow's settings and hooks, the project's own checks (floorplan, clock, loops, SLVT share, scan) and the pin map generator |
| tools/ | the synthesis script, the make include and the equivalence jobs, with the tools' versions and steps |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, a record of each run that decided something, and the sign-off figures |

## Building and testing

The build needs the installed EDA tools listed in tools/README.rst, the OpenROAD flow scripts in `$FLOW_HOME`, and the
machine's `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

    make test

runs, in order: the model's own checks, every bench run in the simulator, the four-state reset simulation and its
three patched copies that must fail, the lock and design checks, the bench with mutants and coverage in the sign-off
command, synthesis with its equivalence proof, the layout through placement with the floorplan check, the early
sign-off run on the placed design, the clock tree and global route with the clock report, detailed routing (which fails
on a router marker or negative slack that signoff/pending does not list), the final netlist's equivalence, the scan
shift simulation and its broken copy, the loop report, the clock report on the final layout and the SLVT share. It
ends with a count of passed and failed steps, and took 13.5 minutes on a clean checkout. `make signoff` rebuilds the
layout to GDS, runs the project's scripts and then the whole sign-off, about an hour on four cores. Results go to
`build/`.

## Open items

* No run catches the request-state term of the read data load of `u_apb.apb_prdata` stuck at 1, which the mutant
  draw does not include. At the specified clocks it shows nowhere at the ports (tb/README.rst).
* The gate-level simulation has not yet run the bench of 4db243e, whose short_sets run now takes about 176,000 core
  cycles, the longest after the workload run.
* The synthesized size is above the plan's 110,000 cells, for the reason given in runs/first_synthesis.rst.
* The enable of each cloned clock gate stays one register that drives its copies through repair buffers, rather than a
  register beside each copy (flow/README.rst).
* Timing and power of the SRAM macros rest on their typical view with a 10% derate and on the specification's 1.5 mW per
  macro, so the hold margin of 5.8 ps at FF, which ends at a neighbor buffer pin, is an estimate.
* Sign-off's DRC ran on 103 of the die's 512 windows, its own draw. The other windows were not run.
* The scan shift simulation checks chain order and polarity without delays; shift timing rests on sign-off's shift
  mode.
