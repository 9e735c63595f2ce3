Bogra-PFE specification
=======================

Bogra-PFE is the pair-force engine of a molecular-dynamics accelerator for ionic materials. The chip carries 48 identical
engines in its compute array. One engine evaluates the Buckingham and damped shifted-force Coulomb forces between the
particles of one home region (up to 128) and those of its neighbor region (up to 512), and returns the partial force on
every particle of both regions. The block is implemented flat on ASAP7 as the level ``pfe`` with the top module ``pfe``.
It runs at 1.4 GHz (0.714 ns) at the SS corner (0.63 V, 100 C) with 5% OCV, and holds hold at the FF corner.

The port list, the record formats, the register map and the outcome of every conflict are given in the interface
specification (Bogra-PFE interface). This document defines the function, the arithmetic, the pipeline, the clocks and
resets, and the floorplan.

Size parameter
--------------

``LANES`` is the number of pair lanes. It is 2, which gives 16 SRAM macros. One lane is accepted at half the throughput,
and the size stays at 2 as long as the first synthesis stays under about 110,000 cells. The numbers below are for two
lanes unless a line says otherwise.

Data flow
---------

Particle records arrive on the west edge, two 64-bit records per 128-bit beat. A region pair is a home set followed by a
neighbor set. The loader writes a region pair into the idle half of the double-buffered home and neighbor buffers. When
a complete region pair is loaded, the engine is enabled and the previous region pair has drained, the halves swap and
the lanes start on the new one.

For each loaded home particle ``i`` in order, every lane streams its loaded neighbors ``k = 0 .. m-1`` in order, one
candidate pair per lane per cycle. ``m`` is the number of neighbor records that each lane holds: the number of neighbor
beats with two lanes, and twice that with one lane. A pair
formed by lane ``l`` at slot ``k`` has the neighbor index ``j = LANES*k + l``. A full region pair (128 home particles,
512 neighbors) therefore takes 128 x 256 = 32,768 issue cycles.

Each lane forms the coordinate differences and r² in fixed point, looks up the function table and the species table,
interpolates, evaluates the repulsion, forms the force over r and scales it by the differences. The forces of all lanes
are added to the current home particle, and each lane subtracts its force from its neighbor's partial force. A home
record leaves as soon as its last neighbor has been added. The neighbor records leave at the end of the region pair, one
per cycle.

====================  =====================================================================  ==================
Unit                  Function                                                               Instances
====================  =====================================================================  ==================
loader                stream input, framing, set sizes, buffer writes, overrun               one
issue sequencer       (i, k) counters, home record fetch, stall and credit rules, swap       one
pair lane             differences, r², drop rules, normalization, table lookups,             one per lane
                      interpolation
repulsion unit        A·exp(−r/ρ) by range reduction, fraction table in flops                one per lane
force unit            force over r, scaling by the differences, conversion to fixed point    one per lane
neighbor accumulator  32-bit saturating read-modify-write in three register files            one per lane
home accumulator      pre-add of the lanes, 48-bit one-cycle accumulate                      one
drain                 output FIFO, neighbor readout, two-entry output stage                  one
register bridge       APB slave, request and acknowledge crossing, registers, table window   one
====================  =====================================================================  ==================

Particle records
----------------

A record holds three unsigned 20-bit coordinates, a 3-bit species code and a valid bit (see the interface specification
for the bit positions). Both sets of a region pair use one common origin. The sender rebases the neighbor set into the
home set's frame before sending, so that the plain difference of two coordinates is the true separation. Coordinates are
in units of the sender's choosing, and the tables carry the scale. The working examples in this specification and in
the tests use a coordinate unit of 2⁻¹² Å, so 20 bits span 256 Å.

Number formats
--------------

================  ============================================================================
Quantity          Format
================  ============================================================================
coordinate        unsigned 20-bit integer
difference        signed 21-bit integer, home minus neighbor (``dx = x_i − x_j``)
r²                unsigned 42-bit integer, ``dx² + dy² + dz²``
cutoff square     unsigned 42-bit integer, register ``CUTOFF``
table words       FP32 (IEEE 754 single precision encoding)
lane force        signed 32-bit integer per component
home sum          signed 48-bit integer per component, saturated to 32 bits on output
neighbor sum      signed 32-bit integer per component, saturating
================  ============================================================================

FP32 arithmetic
~~~~~~~~~~~~~~~

Every floating-point step is one separate multiply (``fmul``) or add (``fadd``). Subtraction ``fsub(a, b)`` is
``fadd(a, b)`` with the sign bit of ``b`` inverted. Each operation follows these rules, so that the RTL is bit-exact with
the reference model.

* An operand with exponent field 0 is zero, whatever its sign and mantissa (subnormals flush to zero).
* An operand with exponent field 255 is taken as the largest finite value of its sign (``0x7F7FFFFF`` or ``0xFF7FFFFF``).
  No infinity or NaN is produced or propagated.
* The exact real result is rounded to 24 significant bits, to nearest with ties to even, with an unbounded exponent.
* A rounded result of zero, or of magnitude below 2⁻¹²⁶, is returned as +0 (exponent and mantissa zero, sign 0).
* A rounded result of magnitude above the largest finite value is returned as the largest finite value of its sign.

Conversion from an integer to FP32 is used only where it is exact (the differences and the interpolation fractions).
Conversion from FP32 to a 32-bit integer truncates toward zero and saturates to the range −2³¹ to 2³¹−1.

Pair lane
---------

Drop rules
~~~~~~~~~~

A pair is kept when all of the following hold, and dropped otherwise.

* Both records have their valid bit set.
* The region pair is not marked self, or the neighbor index ``j`` is above the home index ``i``.
* r² is not zero.
* r² is strictly less than ``CUTOFF``.

A dropped pair keeps its slot all the way to the accumulators as a force of zero in every component. The restart of
the home sum, the zero replacement of the neighbor entry and the emission of the home record follow the slot's (i, k)
counters and never depend on whether a pair was kept. From the cutoff compare on, a dropped pair loads no register that
only a kept pair needs and reads no table (Kept-slot gating, under Pipeline), and its neighbor entry is written only
at ``i = 0`` and read never (Neighbor sums).

Normalization and table index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r² is normalized to FP32 by truncation. Let ``e`` be the bit position of the leading one of r² (0 to 41). The 23-bit
mantissa field ``M`` is the 23 bits below the leading one, left aligned and truncated (zeros fill in below when
``e < 23``). The function table has 64 entries, eight per binade of r² over eight binades that start at the exponent
``TABLE_BASE``.

===================================  ============================  ==================================
Condition on ``d = e − TABLE_BASE``  Table index                   Interpolation fraction
===================================  ============================  ==================================
``0 <= d <= 7``                      ``8*d + M[22:20]``            ``M[19:0] · 2⁻²⁰``
``d < 0`` (below the table)          0                             0
``d > 7`` (above the table)          63                            0
===================================  ============================  ==================================

A kept pair whose index is clamped at either end increments the status counter ``CLAMP_COUNT``. The cutoff square must
lie inside the table's range, so that no kept pair is above it. The fraction is converted to FP32 exactly.

Function table
~~~~~~~~~~~~~~

Each entry is 256 bits, eight FP32 words, word ``w`` in bits ``32w+31 .. 32w``. ``r`` stands for the separation.

====  ======================  ========================================================================================
Word  Name                    Content
====  ======================  ========================================================================================
0     ``C0``                  damped shifted-force Coulomb force over r, per unit charge product, at the segment start
1     ``C1``                  its change over the segment
2     ``D0``                  r⁻⁸ at the segment start
3     ``D1``                  its change over the segment
4     ``R0``                  r at the segment start
5     ``R1``                  its change over the segment
6     ``Q0``                  1/r at the segment start
7     ``Q1``                  its change over the segment
====  ======================  ========================================================================================

Each tabulated quantity is interpolated as ``V = fadd(V0, fmul(V1, frac))``, which gives ``C``, ``D``, ``R`` and
``Q``. The host computes the Coulomb term with the erfc damping and the cutoff shift of its choice, and scales all the
entries so that the force comes out in the output's fixed-point unit.

Species table
~~~~~~~~~~~~~

The entry is selected by ``{species_i, species_j}``, home species in the upper three bits. The words that the datapath
reads are these.

=====  ==========  =========================================================================================
Word   Name        Content
=====  ==========  =========================================================================================
0      ``QQ``      charge product
1      ``AR``      A/ρ
2      ``K``       log₂(e)/ρ, the inverse range scaled for the power of two
3      ``C6``      6C
4      ``FS``      the Buckingham force at the cutoff (repulsion and dispersion), for the shifted-force form
5 - 7              stored and read back, not used by the datapath (the host keeps the energy shifts there)
=====  ==========  =========================================================================================

Repulsion unit
--------------

``exp(−r/ρ)`` is evaluated as ``2^(−t)`` with ``t = fmul(R, K)``. The sign of ``t`` is ignored.

1. If ``|t| >= 64`` the exponential term ``E`` is +0.
2. Otherwise ``u = floor(|t| · 2¹⁶)``, ``n = u >> 16`` (0 to 63), the segment ``s = u[15:11]`` and the
   in-segment fraction ``x = u[10:0] · 2⁻¹¹`` (exact in FP32).
3. ``g = fadd(F0[s], fmul(F1[s], x))`` with the 32-segment fraction table ``F`` (value ``F0`` and change ``F1`` of
   ``2^(−s/32)`` over the segment), held in flops and loaded through the table window.
4. Exponent adjust: ``E = g · 2^(−n)`` by subtracting ``n`` from the exponent field of ``g``. If ``g`` is zero or the
   exponent field would fall to 0 or below, ``E`` is +0.

The repulsion part of the force over r is then

``a = fmul(AR, E)``, ``b = fsub(a, FS)``, ``rep = fmul(b, Q)``.

Force unit
----------

``c = fmul(QQ, C)``, ``d = fmul(C6, D)``, ``s = fadd(c, rep)`` and the force over r is ``f = fsub(s, d)``. The
components are ``fx = fmul(f, float(dx))`` and the same for y and z, each converted to a signed 32-bit integer by
truncation with saturation. A dropped pair gives 0, 0, 0.

Accumulators
------------

Home sum
~~~~~~~~

The three 48-bit components ``H`` are updated once per issued slot cycle from the sum ``S`` of all lanes' forces for that
cycle (sign extended). At the first slot of each home particle (``k = 0``) the old value is replaced by zero (the restart
select), so ``H = S``. Otherwise ``H = H + S``. Neither the pre-add nor the 48-bit add can overflow for the set sizes of
this block. After the slot ``k = m − 1`` the home record of particle ``i`` is sent with each component saturated to 32
bits.

Neighbor sums
~~~~~~~~~~~~~

Each lane keeps its ``m`` neighbor sums in three 1R1W register files (x, y, z), 128 words of 64 bits, two 32-bit
entries to a word. Entry ``k`` lies in word ``k >> 1``, in bits 31:0 when ``k`` is even and 63:32 when it is odd, and is
written through the write mask. At slot ``(i, k)`` the lane computes
``V = sat32(old − X)``, where ``old`` is 0 when ``i = 0`` (zero replacement) and the stored entry otherwise. No clearing
pass is needed between region pairs.

A dropped pair has ``X = 0``, so ``V = old``, and only a slot with ``i = 0`` changes the stored entry. The register files
are therefore accessed by the kept bit and the zero replacement of each slot. The kept bit of a slot is its valid bit
and the drop rules together, so a bubble is never kept.

==========================  ===========  ==========
Slot                        Read         Write
==========================  ===========  ==========
kept, ``i > 0``             yes          yes
kept, ``i = 0``             no           yes
dropped, ``i = 0``          no           yes (zero)
dropped, ``i > 0``          no           no
==========================  ===========  ==========

A slot that is not read has no stored value at the register file output, so its write-stage register holds the
entry's value only when the slot is written, or when it was forwarded from a slot whose value was current. The forward
select registered at ``T+1`` for slot ``N`` with slot ``P`` one cycle ahead is therefore

``forward = valid(P) and k(N) = k(P) and not zero(N) and (kept(P) or zero(P) or forward(P))``

whose terms are all registers between ``T`` and ``T+1``, so the loop stage still sees a plain register. Without a
forward, slot ``N`` uses the stored entry that its own read returns. The read and write clocks of each register file
have gates of their own, opened by the read and the write enables.

Read-modify-write edges
~~~~~~~~~~~~~~~~~~~~~~~

Let a slot's read address be sampled by the register file at edge ``T``.

=====  =====================================================================================
Edge   Action
=====  =====================================================================================
T      The register file samples the read address (word ``k >> 1``).
T+1    The half select and the zero replacement, applied at the register file output, are
       registered. The forward select, a compare of this slot's entry with the entry of the
       slot read one cycle earlier, computed between T and T+1, is registered with it.
T+2    The loop stage (forward select, 32-bit subtract, saturation) is registered into the
       write-stage register and into a copy of it, which drives the write data pins.
T+3    The register file writes the word.
=====  =====================================================================================

The register file returns the old word for a read of a word that is written at the same edge. A second read of the same
entry therefore sees the new value only at ``T+4`` or later. A read at ``T+1`` is served by the forward select from the
write-stage register. Reads at ``T+2`` and ``T+3`` would see a stale value.

A kept slot that takes no forward because the slot one cycle ahead of it on the same entry is not current reads the
stored entry, and that entry is up to date. A slot that is not current is dropped and either has no slot of its entry
one cycle ahead or follows one that is not current. Such a run of slots starts at a slot with no repeat one cycle
ahead, which the stall rule places at least four cycles after the entry's last write, and none of the dropped slots
changes the entry.

Stall rule
~~~~~~~~~~

The issue sequencer does not issue a slot in a cycle when the same neighbor entry was issued two or three cycles earlier,
unless it was also issued one cycle earlier, which the forward select serves. It issues nothing in that cycle (a bubble),
and each such cycle increments ``STALL_COUNT``. With the force port always
ready this gives, for a neighbor set of ``m`` beats:

=============  =========================================  ==============================
``m``          Cycles per home particle                   Stall cycles per region pair
=============  =========================================  ==============================
1              1 (forwarded)                              0
2 or 3         4                                          ``(N_home − 1) · (4 − m)``
4 and more     ``m``                                      0
=============  =========================================  ==============================

With full-size regions an entry repeats only every 256 cycles. The reference model predicts the stall count by the same
rule. With LANES = 1 the smallest ``m`` is 2.

Credit waits (below) can add or absorb bubbles when ``m`` is 1, or when ``m`` is 2 or 3 and the force port is throttled.
The model's count holds when neither happens.

Credits
~~~~~~~

The pipeline itself never stalls. The issue sequencer holds the slot ``k = m − 1`` of a home particle until the output
FIFO has a free entry reserved for its home record. The FIFO is deep enough that with the force port always ready and
``m >= 2`` no such wait occurs. With ``m = 1`` the home records outrun the FIFO and the waits are not predicted by the
model. A credit wait is not counted in ``STALL_COUNT``.

Drain and swap
--------------

After the last slot of a region pair has passed the write stage, the drain reads the neighbor entries in the order
``j = 0, 1, .. N − 1`` and sends one neighbor record per cycle into the output FIFO. When the last neighbor record is in
the FIFO the region pair is complete, ``REGION_COUNT`` is incremented, and the next loaded region pair may start. The
neighbor entries of an unused lane slot are never sent, since every set holds a multiple of ``LANES`` records.

A neighbor record is written to the output FIFO 5 cycles after the drain reads its entry. The issue sequencer takes the
next loaded region pair 2 cycles after the last neighbor record is written, and issues its first slot 4 cycles later,
once the first home record has been fetched.

The last neighbor record of a region pair, ``j = N − 1``, is also its last record, and carries the LAST flag
(``force_data[96]``). The drain marks the entry read that the readout issues for ``j = N − 1``, the mark travels with
the read through the four read stages and the neighbor stage, and it is written into the FIFO entry with the record.
Home records are written with LAST at 0. Since every set holds at least one beat, every region pair ends on a neighbor
record, and the flag is set exactly once per completed region pair. LAST first appears in release 1.2, and is 0 in
earlier releases.

Output port
-----------

The output FIFO feeds a two-entry output stage. The ``force_ready`` pin drives only the load enable of the output stage
(load when the stage is empty or the port is ready). A registered copy of the stage's occupancy drives the FIFO pop, so
the pin reaches only the output stage flops. The stage sends one record per cycle while ``force_ready`` is high.

Each FIFO entry and each stage entry holds the LAST flag beside its record, and it leaves on ``force_data[96]`` with
that record, through the same stages and with the same load enables as the record's other bits. A core reset empties the FIFO and the stage, so the
records that wait there are lost, and with them the LAST flag of a region pair whose last record had not yet been taken
by the port. After the reset the next record that the engine sends is the home record ``i = 0`` of the next region
pair that is loaded.

Saturation flag
---------------

From release 1.4 STATUS bit 3 (SATURATED) records that a force was clamped to the signed 32-bit range on its way to
the force port (Bogra-PFE interface, Saturation flag). A force is clamped in three places: the force unit's conversion
of each lane, the saturating subtract of each lane's neighbor read-modify-write stage, and the home record's clamp from
its 48-bit sum. Each place and lane loads an event register at the edge that registers the clamped value, and the
sticky bit beside the register block is set one edge later from the OR of the five. The ID's bits 15:8 carry the metal
revision, 1 from release 1.4. Release 1.4 made the change in metal alone on release 1.3.1's spare cells (Bogra-PFE
release 1.4 ECO plan); from release 1.5 it stands in the RTL and is laid out with the rest of the block.

Throughput
----------

The bench figures are defined over the sustained workload: back-to-back full-size region pairs with the force port
always ready.

======================  =================================================================  =======
Figure                  Definition                                                         Limit
======================  =================================================================  =======
``pair_cycles``         cycles from a region pair's first issued slot to its last, both    32,768
                        counted
``region_cycles``       cycles from one region pair's first issued slot to the next one's  33,536
======================  =================================================================  =======

The bench measures both at the force port. Every home record leaves at the same latency after its last slot, so
``pair_cycles`` is the time from the first home record to the last plus ``m``, and ``region_cycles`` is the time between
the first home records of consecutive region pairs.

``region_cycles`` is 32,768 plus the pipeline latency, the 512-cycle drain and the swap. The latency budget that follows
is ``33,536 − 32,768 − 512 = 256`` cycles for the pipeline, the write-back and the swap together.

A region pair of ``n`` home particles with ``m`` slots each and ``s`` stall cycles gives ``pair_cycles = n·m + s``. When
the next region pair is loaded before the drain ends, the latencies under Stages per operator and Drain and swap give
``region_cycles = pair_cycles + LANES·m + 57``, which is 33,337 for full-size sets, so the design takes 57 of the 256
cycles. The reference model predicts both figures by these rules for ``m >= 2``.

Pipeline
--------

Stage budget
~~~~~~~~~~~~

====================================================  ===========
Item                                                  ps
====================================================  ===========
period                                                714
setup uncertainty                                     21
clock-to-output, LVT scan flop                        80
setup, LVT scan flop                                  30
skew and clock-path OCV                               30
5% OCV on the data path (of about 550)                28
logic and wire per stage                              about 520
====================================================  ===========

Flops, clock buffers and hold buffers are LVT. SLVT is kept for the logic that needs it, within 28% of the cells. A
macro read has a stage of its own: the macro's clock-to-output (218 ps in its typical view, 240 ps with the 10%
derate) leaves about 300 ps for the wire and the half select or the first logic ahead of the register at its pins.

Stages per operator
~~~~~~~~~~~~~~~~~~~

Every FP32 multiply takes at least two stages and every FP32 add at least two. The counts below met timing at the first
placement and are parameters of the lane (``MUL_STAGES``, ``ADD_STAGES``), from which its latency follows.

=============================================================  ======
Operator                                                       Stages
=============================================================  ======
slot registered in the lane                                    1
neighbor buffer read, data registered at the macro             1
differences                                                    1
squares to five rows, then the r² add                          2
cutoff compare and leading one                                 1
table index and fraction                                       1
function table read, fraction to FP32 alongside                1
table word registered                                          1
fmul: Booth digits and compressor tree, then add, round, pack  2
fadd: compare and align, add and leading zeros, normalize      3
and round
range reduction, then the fraction table lookup                2
FP32 to int32 into the lane's output flops                     1
=============================================================  ======

A slot presented to a lane gives its result 39 cycles later. The home record follows its last slot by 44 cycles, and the
drain starts 48 cycles after the last slot. The output FIFO holds 16 records. A home record holds its credit for the
lane latency plus 8 cycles, and with ``m >= 2`` a home particle takes at least 4 cycles, so up to 12 credits are in use
and two entries are spare.

One-cycle loops
~~~~~~~~~~~~~~~

Two loops cannot be pipelined.

* Home accumulate. The lanes' forces are registered in each lane, carried to the accumulator and summed in a pre-add
  stage outside the loop. The loop is the 48-bit add of that sum and the restart select, on a parallel-prefix adder. Its
  flops are placed together at the east center of the die.
* Neighbor read-modify-write. The loop stage is the forward select, the 32-bit subtract and the saturation into the
  write-stage register. The register file's data pins need hold buffers, so they are driven by a copy of that register,
  and the loop register feeds only the forward select.

Kept-slot gating
~~~~~~~~~~~~~~~~

In the sustained workload the cutoff drops about 83% of the pair slots (82.6%, from the reference model). The kept
bit is formed with the cutoff compare in stage 6. From stage 7 on, each stage of a lane has a clock gate opened by the
kept bit of the slot that enters it, so that a register of that stage loads only for a kept pair.

======================================================  =================================================
Registers                                               Clock
======================================================  =================================================
slot valid bits, tags (``k``, ``i``, first, last,       every cycle of a busy lane
zero), the kept bits
stages 1 to 6 (slot, neighbor record, differences,      every cycle of a busy lane
r², cutoff compare)
stages 7 to 38 (table index, fraction, interpolation,   the stage gate, opened by the kept bit of the slot
species words, repulsion, force, the differences and    that enters the stage
the values held beside them, the clamp flag)
lane output (stage 39)                                  every cycle of a busy lane, loaded with the
                                                        converted force of a kept pair and with zero for
                                                        a dropped pair or a bubble
======================================================  =================================================

The stage gate of stages 7 to 38 takes the place of the lane unit's gate for those registers, so that no flop sits
behind two gates. Its enable is the kept bit register of the stage ahead, ORed with the core reset (in stage 6 the
valid bit and the cutoff compare's register, ANDed), so the gates add no logic to any stage's paths, and neither
one-cycle loop passes through a gate enable. The kept bits are registers
with a reset, like the valid bits. The fraction table's segment lookup register, which the table window also reads,
has the window read ORed into its stage gate's enable. Window reads happen only while the engine is idle. The
fraction table words keep their own write gates.

The function table's address is registered in stage 7, its chip enable is the kept bit of stage 7, and its word is at
the macro output in stage 8 and registered in stage 9. The species table's address is registered in stage 12, with the
kept bit of stage 12 as its chip enable, and its word is registered in stage 14. A dropped pair leaves the registers of
stages 7 to 38 and the table outputs as they were. Their values are then never used, because the lane output takes zero
for that slot, and ``CLAMP_COUNT`` counts the clamp flag of stage 39 only with the kept bit of stage 39.

Memories
--------

All memories are ASAP7 platform macros behind the project's wrappers. The macros ship only a typical timing view, so
sign-off derates them by 10%, and every figure that depends on them is an estimate. The project has its own simulation
model of each macro with the LEF's pins. The register file model returns the old word on a read of a word written at the
same edge, and writes only the bits that the mask selects.

======================================  =====================  =====  ======================  ===========================
Role                                    Macro                  Count  Written by              Read by
======================================  =====================  =====  ======================  ===========================
home buffer, double                     fakeram7_128x64        2      loader                  issue sequencer, once per
                                                                                              home particle
neighbor buffer, double fakeram_256x64                         4      loader                  its lane, every cycle
function table                          fakeram7_64x256        2      register bridge         its lane, for each kept
                                                                                              pair
species table                           fakeram7_64x256        2      register bridge         its lane, for each kept
                                                                                              pair
neighbor force x, y, z                  fakeregfile_128x64     6      neighbor accumulator    accumulator and drain
======================================  =====================  =====  ======================  ===========================

Each macro's clock is gated by its chip enable inside its wrapper, so the idle halves of the double buffers and an idle
table take no clock. A table output keeps the word of its last read, by a kept pair or the table window, while dropped
pairs pass, and the stages that follow compute on it without effect (Kept-slot gating). The home buffer takes two cycles per home beat, since its word holds one record. The tables are
written and read only while the engine is idle, through the table window.

Clocks, resets and modes
------------------------

=========================  ==========  ============  ============
Clock                      Port        Function      Scan shift
=========================  ==========  ============  ============
core clock ``clk``         clk         0.714 ns      10 ns
APB clock ``apb_clk``      apb_clk     10 ns         10 ns
=========================  ==========  ============  ============

The two clocks are asynchronous. The modes are ``func`` (scan_en held at 0) and ``shift`` (both clocks at 100 MHz from
the tester). Shift mode holds ``scan_en`` at no value: its 4.5 ns budget is timed on both clocks, setup and hold, at the
SE pin of every scan flop and the test enable of every clock gate, so its change between shift and capture is timed at
the shift clock, and both inputs of every scan mux are timed. Uncertainty is 21 ps for setup and 10 ps for hold on
every clock in both modes.

Resets
~~~~~~

Each domain has its own reset, ``rst_n`` for the core and ``apb_rst_n`` for the APB side, both active low and
asynchronous at the pins. Each passes through a two-flop synchronizer of its domain, whose output is the synchronous
reset of every flop in that domain that has one. The synchronizers of the crossing, which take the APB request into
the core and the acknowledge and the core reset state into the APB side, have none: through a reset of its own domain
each keeps sampling, so that the logic behind it acts on the other side's level as it is, two edges late, and never on a
value that its own reset has put there. Every clock gate's enable is ORed with its domain's synchronized reset, so that
the reset reaches every flop, and every pipeline valid flop has a reset.

* A core reset alone clears the loader, the issue sequencer, the lanes' control, the accumulators' control and the drain.
  It drops ``part_ready`` and ``force_valid``, and it keeps the table contents and the configuration registers that it
  does not list as reset (the interface specification gives each register's reset). The loader then expects a
  ``part_first`` beat.
* An APB reset alone clears the APB side of the bridge and leaves the core running. The bridge starts a request only at
  an edge where the bus still shows the access phase that it registered at the edge before, and loads the command words
  only from a bus that shows an access phase, so the request carries the transfer that the master issued and never what
  an idle bus holds. An access in progress is abandoned without a response.
* The core reset state is synchronized into the APB side. An access that starts while the core is in reset ends with
  PSLVERR and has no effect. An access that is pending when the core enters reset ends with PSLVERR, or without it if
  the core had completed it; a write that ends with PSLVERR there may or may not have taken effect, and a read that
  ends with PSLVERR returns 0. After its reset the core side waits for the request to be low before it accepts
  another.

The minimum length of either reset is 80 ns. The APB side needs two ``apb_clk`` cycles to see the core reset through its
synchronizer and one more to end a pending access, 30 ns with a cycle of phase uncertainty. The core side needs two
``clk`` cycles to see the APB request fall. 80 ns (112 ``clk`` cycles, 8 ``apb_clk`` cycles) covers both with more than
twice the margin.

Scan
~~~~

Full scan uses ASAP7 SDFH flops, which give only QN, so a chain inverts at every flop. Clock gates are ICG cells with
their test enable on ``scan_en``. There are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain 15 holds the
APB domain alone and chains 0 to 14 the core domain, balanced within 5%. No chain crosses a domain, and none ends on a
synchronizer's first stage. The chains are stitched by location after the first global placement. The RTL declares the
scan ports and ties ``scan_out`` low.

Clock gating
~~~~~~~~~~~~

Clock gates stop the lanes between region pairs, the loader when no beat arrives, and the table staging registers between
writes. Inside a busy lane, the stage gates stop the registers that only kept pairs need while dropped pairs and bubbles
pass (Kept-slot gating). Each word of the fraction table has a gate of its own, opened only by a write to its entry. A core reset must
keep the table, so these gates have no reset term. Nor have the gates in front of the SRAM macros and register files,
which open only with the macro's own chip, read or write enable, so that a reset never clocks a memory that must keep
its content. Every other gate enable is ORed with its domain's synchronized reset.

The register files' read and write gates follow the same rule as the other memory gates. The stage gates of the lanes
are ORed with the core reset like every other gate.

The layout flow clones each gate with more than 32 flops at the leaves before the clock tree is built, each copy
driving at most 32 nearby flops, so that gated and ungated sinks sit at the same depth of the tree and the skew limit
holds. The copies share their gate's enable register. The flops of every gate are first grouped by square tiles of
48 um that all gates share, and only then split into groups of at most 32 within a tile. Release 1.3 took tiles of
24 um; each copy then cost about 5.2 uW of clock power on the streaming window, its clock pin and the tree buffer
below it, against 0.12 uW for a hold buffer, while the smaller tiles bought about three hold buffers for each copy
that they added, so release 1.3.1 doubles the tile (Release 1.3.1 record, Clock power).

Hold timing at FF carries the 5% early and late derates on both clock paths, and only the part above the last cell
that the launch and capture paths share is credited back. Two flops on one leaf net differ by a few tenths of a ps.
Two flops behind copies that hang on different branches of the tree differ by about 15 ps, which is 10% of the clock
path below the branch point, and almost every register path of the lanes meets hold at zero skew but not at 15 ps.
Consecutive stages of a lane sit behind copies that lie a few um apart (half of the pairs within 4.5 um, nine in
ten within 12 um), and where each gate's flops were split on its own, the copies of two stages fell on either side
of different cuts. With tiles that all gates share, the flops of two stages in one tile are split within the same
box, and the tree builder, which groups its sinks by place, hangs more of their copies on one branch. The tree
builder does not keep copies that stand together on one branch: copies placed side by side at their tile's centre
still hung on branches that part two to five levels below the root, and the longer wires to their flops added
about 600 buffers below the copies, so each copy stays at the centre of its own flops. The SRAM gates hang on taps
of the tree above most of the flops that launch into their macro, for the same reason.

The scan chains are stitched again on the built tree, leaf net by leaf net. A shift link between two leaf nets is
judged by the same rule, so leaf nets under one parent cell of the tree follow one another on a chain, and among
them the chain runs from the latest arrival at FF to the earliest, so that a link is captured no later than it is
launched.

The clock port drives a single BUFx12 placed beside it before the tree is built, and the tree starts from that
buffer. Without it, the chip's driver at the port (the specification's BUFx4) drives the wire to the tree's root,
which put 30 ps of every arrival at SS into that driver and left the timing models 6 ps off the layout's own timing.
The tree alone reaches the flops below the insertion window, so a chain of buffers between the port and that buffer
delays it as a whole. A buffer steps the tree by 15 to 30 ps, and the window leaves only about 15 ps beyond the tree's own spread of
early and late arrivals, so chains of none to three buffers are tried with the last one in each size from BUFx12 to
BUFx2, and the one that leaves most room to an earliest early arrival of 297 ps and a latest late arrival of 367 ps,
on placement parasitics, stays. Routing and extraction have moved the earliest early arrival by -1 to +5 ps and the
latest late one by +1 to +13 ps, so these targets keep the routed tree within 295 and 380 ps. The tree is built with a
skew bound of 15 ps.

Spare cells
~~~~~~~~~~~

The layout carries spare cells so that a change of the size that LAST needed in release 1.2 can be made in metal
alone. That change took 18 scan flops, about 50 two- and three-input gates, about 25 complex gates, a few inverters
and a port buffer, all beside the drain. The spares stand in groups, each with the content below and its own tie
cells, so that a group serves a small change on its own and a larger one draws on its neighbours.

=====================  =====  =========================================================
Cell                   Count  Use
=====================  =====  =========================================================
``SDFHx1``             2      scan flop, on the chains
``ICGx1``              1      spare clock gate, inputs tied, output open
``NAND2x1``            2      two- and three-input gates
``NOR2x1``             2
``AND2x2``             1
``OR2x2``              1
``NAND3x1``            1
``NOR3x1``             1
``AO21x1``             1      complex gates
``AO22x1``             1
``OA22x2``             1
``AOI22x1``            1
``OAI22x1``            1
``INVx2``              2      inverters
``BUFx4``              1      buffer, or a port driver
``BUFx2``              2      hold delay on a new path, or a second buffer
``TIEHIx1``            1      the group's ties, a TIELO for every eight tied inputs
``TIELOx1``            6
=====================  =====  =========================================================

A group takes 28 cells and 3.16 um2. The groups stand on a grid of 8 columns by 4 rows over the core, one at the
centre of each grid cell. A grid cell that holds a tenth of the drain's registers takes four groups, and one in the
east column, beside the force port, or with a tenth of the registers of the issue logic, the register block or the
register bridge takes two. On release 1.5's placed design this gives 43 groups: 8 in the two grid cells of the drain,
4 more in the east column, 6 at the control logic and 25 elsewhere (release 1.3.1's gave 44, with 8 at the control
logic). The drain's two grid cells then hold 16 spare flops, 64
two- and three-input gates, 40 complex gates, 16 inverters and 24 buffers, and the east column's other two cells 8
flops more, which covers a change of release 1.2's size. In all, 1,204 cells, 86 of them flops, and 136 um2, about
0.7% of the placed cells' area. The synthesized netlist fills 62.1% of the frozen core, and 62.4% with the spares.

Each spare is named ``spare_cC_rR_S_TYPE_N`` after its grid cell, its slot in the cell, its type and its number, and
the layout writes the groups and their places in ``spares.rpt``, so that a metal-only change finds them by type and
place. They are placed by a flow script after the first global placement, on free sites nearest the group's point,
and fixed there, so that placement, the clock tree and repair leave them in place. Gates, inverters, buffers and ties
are kept from resizing and removal. Their inputs are tied low and their outputs are open; the clock gate is such a
spare too, with its clock, enable and test enable tied low.

The spare flops are scan flops on the chains like every other flop, so that the chains, the floorplan check, the hold
buffer report and the scan shift simulation see them. They are created before the chains are stitched, with SE on
``scan_en``, and their clock pins on ``clk`` itself, the clock port's own net, before the clock tree is built, so that
the tree builder takes them as ungated sinks and they take the insertion window and skew limit like every other flop.
The first flop's D is tied high and the second's low. In function mode each spare flop therefore loads its tied
constant at every edge of the ungated core clock, so that its next state is that constant whatever its state, and
sign-off's equivalence check can decide it; in shift mode the flops shift with their chain. Two nearer choices fail.
A group gate with its enable tied high passes no rising edge in the router's timer, so the clock report and hold
repair would see the spare flops as unclocked while sign-off times their scan links in shift mode. A leaf net of the
tree can lie behind a lane or stage gate, where a spare flop loads its constant only while that gate is open and
otherwise keeps its own state, which no check can decide without a start state. Release 1.3 clocked the flops from
the group's gate with the first flop's QN as its enable; sign-off's equivalence check left 13 of them undecided there.

The spares' clock power follows from their pins. Each spare flop's clock pin (``SDFHx1``, about 0.49 fF at TT) takes a
full swing each cycle at 1.4 GHz and 0.7 V, 0.34 uW, with a wire of about 1 fF to its leaf buffer, 0.69 uW, and the
flop's internal energy at its clock pin, about 0.5 fJ an edge, 0.7 uW: about 1.7 uW a flop and 0.15 mW for the 88.
The 44 gates' clock pins (2.27 fF at TT, 1.56 uW each) and their internal power (0.024 mW for all 44 in release 1.3's
record run) leave the tree, 0.09 mW. The spares should therefore draw about 0.06 mW more clock power than in release
1.3; the run record gives the figure measured. The final equivalence check pairs the registers of the synthesized netlist and the layout one to
one, so the spare cells, which synthesis does not have, are taken out of the layout's copy first, with any buffer on
their outputs, and the scan inputs that they drove are tied low, which ``scan_en`` at 0 leaves unread. The copy is
refused if a spare drives anything but another spare or a scan input, so a change that puts spares to use renames
them, and they are then compared like any other cell.

Floorplan
---------

The outline is a 2:1 rectangle with the long side east-west, sized for 62% utilization at the first floorplan, counting
cells and macros over the core. It was frozen with the RTL at a core of 305.856 x 153.360 um, and later netlists keep it
(the kept-slot netlist fills 62.08%). Signals use M1 to M7. M8 and M9 carry the chip's power grid, and the supply pins are on
M9.

Data flows from west to east. Lane 0 takes the south half and lane 1 the north half as its mirror image. Each lane's
macros stand in a row along its long edge, in data-flow order from west to east: the two neighbor buffers, the species
table, the function table and the three register files. Every macro keeps orientation R0 or MY, so that its M4 pins stay
along the preferred direction. All the macros have their pins on the west edge. The westernmost neighbor buffers are MY,
with their pins facing east, and each other pin edge opens into a channel of at least 10 um that holds the logic it
talks to. The two home buffers sit at the west edge between the rows, beside the loader and the particle pins. The home
accumulator, the output FIFO and the force pins are at the east center. The register bridge sits near the APB pins at
the north edge.

========================  ===================================
Interface                 Edge
========================  ===================================
particle input            west
force output              east
APB, scan                 north
clocks and resets         north, at the center
========================  ===================================

The clock enters at the center of the north edge. The tree is built on M5 and above. The insertion window is taken at
SS with the 5% derate, on the arrival that each limit is about:

=====================================  ===========  ===========================================
Limit                                  Value        Arrival
=====================================  ===========  ===========================================
insertion, every flop and macro pin    380 ps max   late arrival, clk and apb_clk
window start, every sink of clk        295 ps min   early arrival
skew, among the sinks of one clock     60 ps max    late arrivals
window margin of the core ports        30 ps        reference register's late and early arrival
=====================================  ===========  ===========================================

The distribution tile and the reduction router are built to the same window. A port budget counts from the arrival at
the block's reference register, the register nearest the mean arrival, late for the maximum delays and early for the
minimum ones. A neighbor's sink can then sit up to 380 ps minus that register's late arrival after it, and up to its
early arrival minus 295 ps before it. The port constraints carry 30 ps for both on top of the specification's budgets,
in both modes: input and output maximum delays are 30 ps longer, and minimum delays 30 ps below zero. The clock report
checks that both distances stay within the 30 ps on the layout.

The window's start was first set at 320 ps on the midway arrival. With the derate, the early and late arrivals of one
sink lie about 47 ps apart at SS, so a start of 320 ps on the early arrival and an end of 380 ps on the late one would
leave only 13 ps for the skew of the tree. The start is therefore 295 ps. It has to lie below every sink's early
arrival and no more than 30 ps below the reference register's, and 295 ps keeps about 10 ps from both on the built
tree. The APB clock trades no data
with a neighbor within a cycle, so it keeps only the end of the window and the skew limit. The macros' clock pins are
hung on the register tree after it is built, so that they are balanced with the flops.

The power grid has M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps up to the supply pins on M9. Static IR
drop is at most 3% per rail with each SRAM counted at 1.5 mW on top of the placeholder power of its Liberty view.

The chip grid feeds the block through its M9 straps, which are the block's supply pins. Each M9 strap of either rail
takes a feed point 10 um from each of its ends and one at its middle, and the drop is judged from those points, with
the chip grid above them taken as ideal. Every macro must be crossed by at least one M7 strap of each rail, since the
macros' own straps on M5 and M6 reach the grid only through M7.

Power
-----

The block's power is taken on the sustained workload run in func mode at TT, over its streaming window: from the
clock edge at which the loader accepts the first particle beat after the register loading to the one at which the force
port accepts the last record of the last region pair. Before the window the run loads the tables and registers over
APB, for more than half of its length, and after it the bench only reads status, so an average over the whole run
counts those phases at the power of an engine that waits and gives about half the power of one that streams region
pairs back to back. The window's power is the one that the chip's grid and power budget carry for each engine that
streams, and the static drop limit (Floorplan) holds at it.
