Bogra-PFE design review
=======================

The plan was read against the requirements by reviewers with no part in it, who worked concrete cases through it. Each
finding below was fixed in the plan before the RTL was written, unless its row says otherwise. The last column names the
bench run (``+test=NAME``), script or flow run that covers it, and its state in the current tree.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``force_ready`` breaks valid/ready. With ready 0, 1, 1, 0 a record is sent twice and the next one is
       lost, and the safe fix at one record per two cycles makes region_cycles about 33,840.
     - function, throughput
     - The pin drives only the load enable of a two-entry output stage. A registered occupancy drives the FIFO pop and
       the issue credits.
     - ``backpressure`` (random ``force_ready``, every record once and in order), ``workload`` (region_cycles)
   * - R2
     - ``part_ready`` from a flop, with ``part_last`` seen only after its input flop, accepts the next region's first beat
       while both buffer halves are full.
     - function
     - A skid register in the loader.
     - ``backpressure`` (three region pairs fill both halves under random ``part_valid``)
   * - R3
     - A dropped pair takes its slot's control with it: a stale neighbor entry, a missed restart, or all entries stale
       when home slot 0 is invalid.
     - function
     - A dropped pair reaches the accumulators as a zero force and still writes back. Restart, zero replacement and home
       emission follow the (i, k) counters.
     - ``drops`` (home 0 invalid, pairs beyond the cutoff at i = 0 and at the last j, back-to-back region pairs)
   * - R4
     - A region paired with itself forms each internal pair twice.
     - function
     - ``part_self`` with ``part_first``, and the lanes drop pairs whose neighbor index is not above the home index.
     - ``self_region`` against the model
   * - R5
     - Clock gates stop the flops that the synchronous reset must clear, so a reset while idle leaves the loader's phase
       unchanged and the outputs unknown from a random start.
     - function, sign-off
     - Every gate enable is ORed with its domain's synchronized reset, and every pipeline valid flop has a reset.
     - ``resets_together`` (random start, no unknown control output), four-state reset simulation (``make reset``)
   * - R6
     - A core reset during a neighbor set makes the loader read neighbor beats as a home set, and the framing never
       recovers.
     - function
     - ``part_first`` marks a region pair's first beat. After a core reset the loader discards beats up to the next
       ``part_first`` and counts them.
     - ``core_reset``, ``framing``
   * - R7
     - An 8-cycle core reset is shorter than one APB cycle, so a pending read is performed twice and its data changes
       just before the APB side captures it.
     - function, crossing
     - Minimum reset 80 ns. The core reset state is synchronized into the APB side, which ends a pending access with
       PSLVERR. The core waits for the request to fall after its reset.
     - ``core_reset_apb``, ``apb_reset``
   * - R8
     - With the half select inside the loop stage the read-modify-write loop is about 600 ps derated, and a write lands
       at the edge of a later read of the same entry that the plan did not stall.
     - function, loop timing
     - Half select and zero replacement at the macro output. Old word on a same-edge read. Exact edges and the stall
       rule in the specification, and the same rule in the model.
     - ``short_sets`` (m = 2 to 5, data and STALL_COUNT against the model), ``drops`` (m = 1), loop timing report
   * - R9
     - With one lane a 512-neighbor region loses half its neighbors while the cycle count still reads 32,768.
     - function at LANES = 1
     - One lane takes 256 neighbors per region pair, and a larger region is sent as two region pairs.
     - ``lanes1`` case on a one-lane build in the test target (``make sim``)
   * - R10
     - Direct table mapping fills the APB space, and a partial write of a table entry writes stale data into the rest.
     - function
     - An indirect window with an entry select, eight data registers, commit and readback of whole entries.
     - ``tables`` (one entry rewritten, every entry read back)
   * - R11
     - The table index from the low exponent bits aliases, so r² at the cutoff and below the table use unrelated
       entries.
     - function
     - The index is the exponent less a configured base, clamped at both ends. The cutoff is strict and lies inside the
       table.
     - ``drops`` (pairs at the cutoff, just below it, below and above the table)
   * - R12
     - Choosing the lane count nearest 80,000 cells drops to one lane whenever two lanes synthesize above 100,800 cells.
     - target
     - LANES stays 2 up to about 110,000 synthesized cells.
     - The first synthesis gave 130,085 cells and the second 116,856, above the bar. Two lanes are kept for the
       throughput goals, with the reason in the run records (first synthesis).
   * - R13
     - A 560 ps stage budget holds only with SLVT flops and under 17 ps of skew, which breaks the SLVT limit.
     - target
     - 520 ps per stage with LVT flops, 30 ps for skew and clock-path OCV.
     - placed timing at SS, SLVT share script
   * - R14
     - The macro Liberty already gives about 3.9 mW per SRAM at 1.4 GHz, and sign-off adds 1.5 mW on top, so a grid sized
       for 24 mW of macros fails the 3% drop.
     - target
     - The grid is sized for the sum, and the macros' clocks are gated by their chip enables.
     - sign-off power and IR drop on the sustained workload, averaged over the whole run: 118.4 mW, 1.91% on VDD and
       1.58% on VSS (run records, first full pass). On the streaming window, which the specification now takes (Power),
       release 1.0's layout drops 3.51% on VDD at 213.7 mW, over the limit, and release 1.1.1's 1.68% on VDD and 1.39%
       on VSS at 97.2 mW (run records, power recovery)
   * - R15
     - One clock gate per lane puts 33,000 cells under one gate, and the tree builder's balance of gated against ungated
       branches misses the 60 ps skew.
     - target
     - Gates cloned at the leaves, at most 32 flops each: the layout flow splits the 13 larger gates into 616 copies
       before the tree is built.
     - clock report at every flop and macro clock pin on the final layout: 27.8 ps of skew at SS (run records, first
       full pass)
   * - R16
     - Every macro's pins are on its west edge, so a row rotated to face the logic is 338 um long, and the westernmost
       macro's pins would face the die edge.
     - minor
     - R0 or MY only, each pin edge opening into a channel, the westernmost neighbor buffers MY.
     - floorplan check script in CI
   * - S1
     - A region pair cut between its two sets leaves the loader expecting a neighbor set, so the next home set is stored
       as neighbors and every later region pair is framed wrongly.
     - function
     - A beat with ``part_first`` always starts a new home set and abandons an incomplete region pair. Beats without it
       are discarded while a home set is due.
     - ``framing`` (home set followed directly by a new ``part_first``)
   * - S2
     - Home and neighbor coordinates have no common origin, so particles in adjoining regions appear far apart or close.
     - function
     - Both sets of a region pair use one common origin, and the sender rebases the neighbor set. The specification and
       the model state it.
     - ``workload`` (neighbor regions around the home region in one frame)
   * - S3
     - Clock insertion has only an upper bound, so two blocks that each sign off can miss the port budgets between them,
       setup with a late sender and hold with an early one.
     - target
     - Every sink of this block and of the blocks it trades data with lies in one insertion window at SS. The window
       was first 320 to 380 ps on the midway arrival, and is now 295 ps on the early arrival to 380 ps on the late one
       (row C1). The port constraints cover the 30 ps between the reference register's arrivals and either end.
     - port constraints, clock report on the final layout (run 13: early 304.1 ps and later, late 372.6 ps and
       earlier)

Closure review
--------------

The records of the first full pass were read again as a hand-off, against the requirements and the specification, and
the cases below were worked through the layout of run 11. Their fixes came with runs 12 and 13, without an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The clock report judged the window on each sink's midway arrival. At SS with the 5% derate, the latest sink of
       run 11 arrived late at 394.9 ps, above the specification's 380 ps, and the lower end was checked on the midway
       arrival too. The ``apb_clk`` sinks were not listed. The cause was the delay chain at the clock port, three
       BUFx4 that aimed the mean midway arrival at 350 ps, on a tree with 28.9 ps of late skew.
     - target
     - The report takes the limit on the late arrival, the window's start (now 295 ps) on the early arrival and the
       skew on the late arrivals, for every sink of both clocks, and checks the window against the reference register
       of the port budgets. The tree is built with a skew bound of 20 ps, and the port chain stops at the latest late
       arrival under 375 ps.
     - ``make final-clock`` (run 13: late 345.1 to 372.6 ps, late skew 27.5 ps at SS), and ``layout-clock-tight``,
       which has to fail
   * - C2
     - The thinnest hold slack of run 11, +5.8 ps at FF, ended at a neighbor buffer's data pin, whose timing rests on a
       typical view with a 10% derate.
     - target, estimate
     - The repair after the tree takes 30 ps of hold uncertainty at the 22 macro clock pins instead of 10 ps, and the
       repair after global route keeps it.
     - ``make macro-hold`` on the sign-off run's timing tables, at least 15 ps at SS and FF in both modes
   * - C3
     - Run 11 carried 17,907 hold buffers, 12.7% of the placed cells. Three in four sat on scan links, because the
       chains were stitched by location before the tree and 16,002 links joined flops on different clock leaf nets,
       with 10 ps of mean skew at FF.
     - area, power
     - The chains are stitched again on the built tree, leaf net by leaf net, with the same flops and lengths. 2,370
       links still cross leaf nets.
     - ``make hold-buffers`` (run 13: 8,433 hold buffers, 1,272 of them on scan links), ``make scan``
   * - C4
     - Two control mutants survived the bench: the saturation of ``u_regs.stall_count``, which no run drove to
       0xFFFF, and the request-state term of the ``u_apb.apb_prdata`` clear, which no run looked at outside a read.
     - verification
     - ``short_sets`` adds 259 region pairs of four neighbors, the densest stalls that the stall rule allows, and reads
       the counter before and at saturation. The interface states what ``apb_prdata`` holds outside a completed read,
       and the bench checks it every APB cycle, with APB resets across a read's acknowledge.
     - sign-off mutants, 20 of 20 in control logic
   * - C5
     - Nothing held the routed netlist to the stated cycle count. Sign-off's gate-level runs report the figures but
       judge them against no prediction.
     - exit criterion
     - The model predicts ``pair_cycles`` and ``region_cycles`` from the drain and swap latencies, which the
       specification now gives.
     - ``make workload`` on the final netlist, and ``make workload-broken``, which has to fail


Kept-slot gating review
-----------------------

The specification's change for kept-slot gating (the stage gates of the lanes, table reads and register file accesses
only for kept pairs and the zero replacement) was read against the requirements and the specification by a reviewer
with no part in it, before its RTL was written. The reviewer worked dropped and kept slots through each stage range,
chains of slots on one neighbor entry at one cycle apart for ``m`` = 1 to 4 with credit gaps, stalls, a core reset and
scan shift with gates closed, and the gate enables against both one-cycle loops, and recomputed the dropped share
(82.60%) with the reference model. Each finding was fixed in the specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The table window reads the fraction table through the repulsion unit's segment lookup register in stage 18. A
       stage gate opened by the kept bit alone does not load it for a window read, so the window returns the segment
       of the last kept pair for 31 of the 32 entries.
     - function
     - The window read is ORed into that stage gate's enable. Window reads happen only while the engine is idle.
     - ``tables`` (readback of every fraction table entry)
   * - K2
     - The reason given for an up-to-date stored entry after a skipped forward claimed that the stall rule keeps
       repeats two and three cycles apart. With ``m = 1`` such repeats are issued, since each follows a repeat one
       cycle apart. The conclusion holds, because a run of slots that are not current starts at a slot with no repeat
       one cycle ahead, at least four cycles after the last write. 20,000 random slot streams matched the model, and
       680 of them failed with the current bit removed, all with ``m = 1`` and a credit gap.
     - text
     - The reason is restated, and the stall rule states the exception for a repeat one cycle earlier.
     - ``make nacc`` and ``make nacc-broken``. No case of the top-level bench has ``m = 1`` with a credit gap, so none
       reaches a slot that is not current.
   * - K3
     - The kept bit was defined for a pair, not for a slot. A stall bubble still passes stages 1 to 6 on held data and
       can compare as kept, and after a core reset the kept bits would come from data that has no reset.
     - function
     - The kept bit is the slot's valid bit and the drop rules together, and the kept bits are registers with a reset,
       like the valid bits. ``CLAMP_COUNT`` counts the clamp flag with the kept bit of stage 39.
     - ``make reset`` (no unknown control output after reset), ``stall_saturation`` and ``core_reset`` (``CLAMP_COUNT``)
   * - K4
     - A current bit that followed the slot into the write stage and qualified the forward select there would put an
       AND gate and a new fan-out into the neighbor read-modify-write loop.
     - timing
     - The current bit is folded into the forward select registered at ``T+1``, from registers only, so the loop
       stage still sees a plain register.
     - ``make loops`` (neighbor read-modify-write loop at SS, extracted)
   * - K5
     - The change did not say whether the stage gates replace the unit gates or sit behind them. Behind them, most lane
       flops would have two gates on their clock path, which the cloning of gates at the leaves does not balance, with
       7.4 ps left under the 380 ps insertion limit in run 13.
     - timing
     - The stage gate of stages 7 to 38 takes the place of the unit gate for those registers, with the core reset
       ORed into its enable.
     - ``make final-clock`` and sign-off's clock checks
   * - K6
     - The operator table summed to 37 stages against the stated 39-cycle latency, and put both table reads in one
       stage, so which kept bit enables which macro was left to inference.
     - text
     - Rows for the slot register and the table word register, and the address, chip enable and data stage of each
       table.
     - none (document only)
   * - K7
     - Small errors: a forward was said to need a register file access, a dropped slot was said to read the stored
       entry, a table output after a window read was said to hold the last kept pair's word, and the drain was said to
       start after the last slot was written back.
     - text
     - Each is reworded.
     - none (document only)

LAST flag review
----------------

The change for release 1.2 (the LAST flag of the force stream, made as an ECO on release 1.1.1's layout) was read by a
reviewer with no part in it, who had only the requirements, the specification and interface with the change written
in, and the ECO plan, before the patch was written. The reviewer worked one and two lanes with the smallest and odd set
sizes, a self region, overrun of the home and neighbor sets, a region pair abandoned while the previous one drains,
``force_ready`` low on the last record and on the one before it, the next region pair's first home record right behind
the last record, and a core reset with the last record in each place it can be (the read stages, being pushed, deep in
the FIFO, at its head, in ``back``, in ``front``, and in the cycle the port takes it). LAST landed on the wrong record,
twice, or after a reset in none of them. The chain balance, the clock sources of the new flops, the register and cone
counts and the output path were checked against the plan. The findings below were fixed in the documents before the
patch.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A core reset with the last record in the FIFO, and no region pair after it: the force port shows only a gap in
       ``force_valid``, and by the interface's rule the router learns that the region pair was cut only when a later
       region pair's first home record arrives. A reset before any LAST since power-up left the rule without a start.
     - interface
     - The rule states where a region pair's records start (after power-up or after a LAST record), that a home
       record ``i = 0`` whose previous record was not LAST closes a cut region pair, that the port shows this only
       then, and that a router that must act sooner takes the core reset from the control hub or holds each region
       pair's sums until its LAST.
     - ``core_reset`` run of the patched bench: 22 core resets swept over the cycles in which the last record of a
       short region pair waits in the FIFO or stage or leaves it, each with no record before the next region pair
       and that region pair whole with one LAST
   * - L2
     - The plan named no model or bench patch: the release 1.1.1 bench either fails every LAST record or checks none,
       and a mutant that moves LAST to ``j = N − 2`` or holds it at 0 would survive.
     - verification
     - The plan names the RTL, model and bench patches in eco/, the model sets LAST on ``j = N − 1`` only, and the
       patched bench compares every bit of every record.
     - patched bench, every run. No drawn mutant fell in the LAST logic, so eight LAST faults were made by hand,
       and each failed at least one run (runs/eco.rst)
   * - L3
     - ``front[106]`` and ``back[106]`` were put on the gate copy of bit 105 without a count, so a copy that already
       drove 32 flops would drive 33.
     - layout
     - The ECO stage counts the flops under the chosen copy and stops above 32. Both copies clock 28 flops with the
       new flop.
     - ``make eco`` (its log), sign-off's clock checks
   * - L4
     - The plan said that reset leaves the output stage's data. Its gates open on reset, so ``front`` loads the head,
       and ``force_data[96]`` can be 1, or unknown after power-up, while ``force_valid`` is low. Release 1.1.1 held it
       at 0.
     - text
     - The plan says the data registers load without effect, and the interface says that ``force_data`` is defined
       only on a transfer.
     - ``make eco-reset`` (the four-state reset simulation on the patched copy, with the record's kind, index and zero
       field known whenever ``force_valid`` is high)
   * - L5
     - The interface's capacity table gave 512 neighbor records for one lane too. With one lane the set holds 256, so
       LAST of an overrun set is on ``j = 255``.
     - interface
     - The table gives 256 records with one lane.
     - ``lanes1`` run of the patched bench in the simulator, with a one-lane overrun (LAST on ``j = 255``)
   * - L6
     - The plan proved the ECO's netlist only against the patched synthesis, gave the ECO no targets of its own, and
       did not say which of the project's scripts run on the ECO's database.
     - verification
     - The ECO's configuration runs equivalence with the patched synthesis and the comparison with the patched RTL,
       bounds cells added, removed and moved, and the plan lists the scripts.
     - sign-off with the ECO's configuration, ``make signoff``
   * - L7
     - "Hold is repaired on the new paths only" did not say what the new paths are: the scan hops of each new flop in
       shift mode and ``back[106]`` to ``front[106]`` between two gate copies are short paths at FF.
     - timing
     - The plan lists the new paths, and hold at FF in both modes is judged on them.
     - sign-off's slack check at FF in both modes
   * - L8
     - Where requests meet had no row for ``part_first`` right after the home set's ``part_last``. LAST is not
       affected either way.
     - interface
     - The row covers ``part_first`` while a region pair is incomplete, inside a set or between its two sets, which
       is what the loader does.
     - ``framing`` run, whose case has a home set followed directly by a new ``part_first``
   * - L9
     - Two wording errors: every set holds a multiple of ``LANES`` records, not ``LANES`` records per beat, and bit
       106 has flops of its own, which take the same stages and load enables as the record's other bits.
     - text
     - Both are reworded.
     - none (document only)

Release 1.3 review
------------------

Release 1.3 takes LAST into the sources, adds spare cells to the layout and recovers hold buffers that clock skew
calls for. The plan of the release was read first by a reader with no part in it, against the requirements and the
block as released (H1 to H5). The spare cells and the clock change of the plan (Clock gating, Spare cells) were then
read before the layout changed by a second reviewer with no part in them, who had only the requirements and the plan
(R1 to R8). Each row names the run of the release's records that covers it (runs/release_1_3.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Spare flops with every input tied and open outputs, placed after the chains are stitched, fail the floorplan
       check (flops off the chains, SE off ``scan_en``), stop the hold buffer report at a tie on SI, break the final
       equivalence check's one-to-one pairing, and a flop with a tied clock is an unclocked register.
     - sign-off, CI
     - Spare flops are created before the stitch, SE on ``scan_en``, clocked by their group's gate on the tree,
       which their own QN closes; gates and ties are kept from removal; the final equivalence check takes the spares
       out of the layout's copy.
     - floorplan check (CI), scan shift simulation, sign-off's clocks and constrained checks, ``make final-equiv``
       and ``make spares-strip-broken``, record run (run 44). In run 44 sign-off's own equivalence check left the
       next state of 13 spare flops undecided. Release 1.3 listed that as a limitation of the check; it was the fix's
       own fault, since a flop that keeps its state while its gate is closed has a next state that depends on a start
       state (P1, P2)
   * - H2
     - 8,433 hold buffers in all cannot be reached through the lanes alone: run 13 held 2,546 for the units and 1,272
       for scan, and release 1.1.1 had 1,803 scan buffers, 1,791 on links between leaf nets.
     - goal
     - Goals by class (units 2,546, scan 1,272, no class above release 1.1.1), and the scan links' direction named
       as their cause.
     - ``make hold-buffers`` on runs 28, 29, 31, 33, 35 to 37, 41 and 43, by class
   * - H3
     - With the hold count and the power bound as release bars, a block that meets every limit would be released as
       not signed off, and 97.3 mW leaves 0.02 mW over run 26 for the spares.
     - release
     - Both are goals, stated with their figures; the spares' own power is derived; spare flops stand still in
       function mode.
     - record run, README goals
   * - H4
     - Folding LAST moves the drain's later lines by two, so the reset bench's broken copy applies at an offset,
       which ``make reset-broken`` refuses; a lock copy landing alone fails every ECO step of CI.
     - CI
     - The drain's reset patch is taken onto the folded drain, and the lock copy lands with the ECO steps' removal.
     - ``make reset-broken`` in CI (3 of 3 broken copies fail as expected)
   * - H5
     - The plan's first step read the hold buffers of the ECO's layout, which ``make hold-buffers`` does not read.
     - process
     - The baseline is release 1.1.1's layout, rebuilt from release 1.2's commit.
     - run 28
   * - R1
     - The port chain was chosen for a latest late arrival of 368 ps on placement parasitics, and routing adds up to
       13 ps, which leaves no room under 380 ps; the tree's spread of early and late arrivals is about as wide as the
       targets' span.
     - sign-off
     - Targets of 297 and 367 ps, with most room to both; the skew bound of the tree from 20 to 15 ps to widen the
       room; the clock report judges the routed tree.
     - ``make final-clock`` on runs 33, 35, 36, 41 and 43 and the record run; runs 29 and 31 failed it under the old
       chain and run 35 under the first targets
   * - R2
     - Under one parent the chain runs from the latest leaf net to the earliest, so the link into the next parent's
       first leaf net runs from an early leaf to a late one, the worst direction.
     - goal
     - Not fixed in this release: the scan class met its goal with these links (runs 29 to 36), and a lockup latch
       on them would add cells to every chain. Stated as a weakness.
     - ``make hold-buffers``, scan links between leaf nets
   * - R3
     - A fixed grid of 24 um tiles splits a quarter to a third of consecutive-stage pairs across a tile edge, and
       gates of 32 flops or fewer and ungated flops take no part in the tiles.
     - goal
     - Not fixed: in run 33 the copies of the pairs that still needed buffers stood within 1.4 um of each other
       (median), on branches that part two to five levels below the root, so the tree builder, not the tiles, set
       the rest. Stated with the goal's best figure.
     - runs 31 and 33, copies' distance and common depth of the buffered lane pairs
   * - R4
     - A metal-only change that puts spare flops into existing paths sees branch skew at FF, and a group had one
       buffer and no delay cell for hold.
     - goal
     - Two BUFx2 in every group for hold delay.
     - floorplan check, group content
   * - R5
     - No three-input gates, although release 1.2's change took about 50 two- and three-input gates.
     - goal
     - A NAND3x1 and a NOR3x1 in every group.
     - floorplan check, group content
   * - R6
     - The final equivalence recipe refuses any layout in which a spare drives anything but a spare or a scan input,
       so a change that puts spares to use would be refused.
     - process
     - A change that uses spares renames them, and they are then compared like any other cell. The plan says so.
     - ``make spares-strip-broken`` shows the refusal
   * - R7
     - One TIELO drove 35 inputs in each group, which the repair reported as a constant output with too many pins.
     - sign-off
     - A TIELO for every eight tied inputs, six in a group, kept from removal.
     - floorplan check (each input tied by its group), sign-off's electrical check
   * - R8
     - The spare gates' enable is not ORed with the reset, against the plan's rule for every gate enable, and the
       plan did not say whether spare gates are cloned.
     - wording
     - The spare gates are named as the exception, and with two flops they are never cloned.
     - none (document only)

Release 1.3.1 review
--------------------

Release 1.3.1 brings release 1.3's base layers to sign-off: spare flops whose next state sign-off's equivalence check
can decide, timing models that agree with sign-off at SS, and the clock power that the gate copies added. Its plan
was read by one reader with no part in it, against the requirements and the block as released in 1.3 (P1 to P5). Each
row names the run of the release's records that covers it (Release 1.3.1 record).

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A spare gate with its enable tied high passes no rising edge in the router's timer, so the clock report fails
       the 88 spare sinks as unclocked and hold repair never buffers the scan links into and out of them, which
       sign-off times in shift mode at FF.
     - sign-off
     - The spare flops' clock pins go on ``clk`` itself before the tree is built, as ungated sinks; the group gate
       becomes a plain spare with its inputs tied.
     - run 46 (clock report with every spare flop in the window, hold buffer report), record run (sign-off's hold
       in shift mode at FF)
   * - P2
     - The nearest leaf net can lie behind a lane or stage gate, where a spare loads its constant only while that
       gate is open, which gives back the form that left 13 registers undecided; the floorplan check also fails
       every moved flop and gate under its release 1.3 spare rule.
     - sign-off, CI
     - Ungated ``clk`` is the spares' clock; the floorplan check's spare rule, the plan and the integration notes
       change in the same commit.
     - run 46 (``signoff run --only equiv``, every register decided), floorplan check in CI, record run
   * - P3
     - The plan allowed a 'tool:' row to stand while its done criterion asked for SIGNOFF PASS with ``--release``,
       which admits no open row.
     - release
     - A standing 'tool:' row sends the release run without ``--release``, ending SIGNOFF OPEN, and the README says
       that the release is not signed off and why.
     - release run record (Releases); no 'tool:' row stands in release 1.3.1
   * - P4
     - One of three power candidates, tree buffers sized by load, has been in the flow since release 1.1, so the
       three-attempt exit would rest on two; and the spares' power derivation left out the gates' clock pins.
     - goal
     - The third attempt comes from a cause read in the power report by cell; the derivation counts the 88 flop
       clock pins and the 44 gate clock pins that leave the tree.
     - runs 48 to 58, window power for each attempt that decided something; plan, Spare cells
   * - P5
     - The hand-off mismatch is in setup and in hold, by the same sign, at all 216 outputs; every arrival term moves
       setup and hold slack in opposite directions, so fixing one of them brings setup within 16 ps and moves hold
       the other way.
     - release
     - Setup and hold at ``force_data[22]`` compared side by side; only a cause that explains both is taken.
     - run 47 (sign-off counts each budget from its reference register's late arrival for setup and early for hold,
       with no credit), the release run's ``make handoff-check`` and its damaged copies


Release 1.4 review
------------------

Release 1.4 adds STATUS bit 3 (SATURATED) and the metal revision in the ID as a metal-only ECO on release 1.3.1's
spare cells. Its plan was read by one reader with no part in it, against the requirements and the plan (M1 to M5).
Each row names the run of the release's records that covers it (Release 1.4 record).

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The neighbor detect may have no net to tap: after flat synthesis a clamp can take bits 32 and 31 of the
       difference into each result bit with no select or XOR net, the spares have no XOR cell, and the detect taps
       the single-cycle loop (+68.1 ps) to a spare flop whose clock the frozen tree fixes, with no cell to add or
       resize afterwards.
     - sign-off
     - Every tap is found by tracing back from the registers that its site loads and timed to its spare flop at that
       flop's own clock arrival before the patch is written; a site may take one more register stage, and a site
       that three attempts can't make is recorded and left out of the flag, with no base-layer cell added.
     - run 61 (taps, the slack of each tap path and the loops), ``make eco-loops`` and sign-off's timing on the
       ECO's layout in the record run
   * - M2
     - A kept pair's component of exactly -2^31 (0xCF000000) converts without loss, but the exponent rule sets
       SATURATED, so a bench written from "clamped" disagrees with the RTL.
     - function
     - The force unit's event is defined by the exponent rule, with exactly -2^31 included, in the interface.
     - the patched bench's case at -2^31 against the patched model
   * - M3
     - Moving a used spare flop's output to a new net leaves the next flop's scan input undriven: up to six chains
       cut, and the scan shift simulation and sign-off's structure check fail.
     - sign-off
     - A used spare flop keeps its output on its chain net, which also takes the new loads; only spare gate outputs
       go to new nets.
     - ``make eco-scan`` (every chain flushed on the ECO's netlist), sign-off's structure check
   * - M4
     - The router reroutes nets that the ECO did not touch, clock trunks among them (release 1.2), and the frozen
       table sees no wire below M8; with 4.6 ps left at the window's late end, 8.3 ps at its early end and 9.0 ps of
       hold at FF, a moved trunk fails with no cell free to repair it.
     - sign-off
     - The stage holds every routed net that it did not touch as special wiring while the router runs, and puts
       the wires back after; the record lists the rerouted nets by class, clock nets at none.
     - run 61 (103 nets rerouted, all touched, no clock net), ``make eco-final-clock``, loops and hold on the ECO's
       layout
   * - M5
     - With the ECO outside CI, a landing that leaves a tap unrouted or on the wrong net passes CI; with it inside,
       the equivalence job against the committed RTL fails on read data bits 3 and 8 and the six new registers.
     - CI
     - CI runs the ECO stage after the flow and proves its netlist against the patched copy's synthesis, with the
       patched copy's lock, design and bench checks.
     - ``.ci/run`` rehearsals (runs 63 and 66)
