Bogra-PFE interface
===================

The engine has a particle input stream on the west edge, a force output stream on the east edge, an APB slave and the
scan ports on the north edge. Both streams use valid/ready: a transfer happens at a rising edge of ``clk`` where valid
and ready are both high. Once ``force_valid`` is high, it and ``force_data`` hold until the transfer. The loader takes
a beat only at a transfer, so the sender may lower ``part_valid`` or change the beat before then. The function behind
these ports is defined in the Bogra-PFE specification.

Ports
-----

==================  =====  ======  =========  ==========  ================================================
Port                Dir    Width   Clock      Edge        Budget
==================  =====  ======  =========  ==========  ================================================
clk                 in     1       .          north       core clock, 0.714 ns
rst_n               in     1       async      north       core reset, active low, at least 80 ns
apb_clk             in     1       .          north       APB clock, 10 ns
apb_rst_n           in     1       async      north       APB reset, active low, at least 80 ns
part_valid          in     1       clk        west        285 ps input delay
part_data           in     128     clk        west        285 ps input delay
part_first          in     1       clk        west        285 ps input delay
part_last           in     1       clk        west        285 ps input delay
part_self           in     1       clk        west        285 ps input delay
part_ready          out    1       clk        west        285 ps output delay
force_valid         out    1       clk        east        355 ps output delay
force_data          out    128     clk        east        355 ps output delay
force_ready         in     1       clk        east        355 ps input delay
apb_psel            in     1       apb_clk    north       4.5 ns input delay
apb_penable         in     1       apb_clk    north       4.5 ns input delay
apb_pwrite          in     1       apb_clk    north       4.5 ns input delay
apb_paddr           in     12      apb_clk    north       4.5 ns input delay
apb_pwdata          in     32      apb_clk    north       4.5 ns input delay
apb_prdata          out    32      apb_clk    north       4.5 ns output delay
apb_pready          out    1       apb_clk    north       4.5 ns output delay
apb_pslverr         out    1       apb_clk    north       4.5 ns output delay
scan_en             in     1       both       north       4.5 ns, shift mode
scan_in             in     16      .          north       4.5 ns, shift mode
scan_out            out    16      .          north       4.5 ns, shift mode
==================  =====  ======  =========  ==========  ================================================

Every data input is registered in the first flop after its pin, and every output comes straight from a flop. The
exceptions are ``force_ready``, which drives the load enable of the two-entry output stage, ``apb_psel`` and
``apb_penable``, which also take part in the bridge's decision to start a request and in the load enable of its
command words (APB transfers), and ``scan_en``, which reaches the SE pin of every scan flop and the test enable of
every clock gate through a buffer tree. In shift mode ``scan_en`` is timed against both clocks at each of those pins,
setup and hold, within its 4.5 ns budget, which times its change between shift and capture at the shift clock; in
function it must be held at 0.

Particle stream
---------------

A beat carries two records, record 0 in ``part_data[63:0]`` and record 1 in ``part_data[127:64]``.

=======  ==================================
Bits     Field
=======  ==================================
19:0     x, unsigned
39:20    y, unsigned
59:40    z, unsigned
62:60    species code
63       valid
=======  ==================================

``part_first`` marks the first beat of a region pair, which is also the first beat of its home set. ``part_last`` marks
the last beat of each set. ``part_self`` is sampled with ``part_first`` and marks a region paired with itself, whose
neighbor set repeats the home set. A set holds two records per beat, so its record count is even. Record ``2b + r`` of a
set is record ``r`` of its beat ``b``.

Neighbor records are dealt to the lanes in turn: record ``2k`` to lane 0 and ``2k + 1`` to lane 1, each at slot ``k``.
With one lane, both records of a beat go to lane 0.

=================  ===============  ==========================
Set                Capacity         Beats
=================  ===============  ==========================
home               128 records      64
neighbor           512 records      256
                   (256 with one    (128 with one lane)
                   lane)
=================  ===============  ==========================

``part_ready`` is low only while the loader's two-entry input queue is full, so a run can start with two beats on
consecutive cycles. A stored home beat leaves the queue in two cycles, since the home buffer stores one record per
word, and a neighbor beat in one with two lanes and in two with one lane. ``part_ready`` is also low while the core is
in reset.

The loader writes only the half that the lanes are not using. A complete region pair that the lanes have not started
holds the loader, even when the other half is empty because nothing has run since reset: the loader then takes at most
two more beats, into its input and skid registers, and holds ``part_ready`` low until the lanes start that region pair.

Force stream
------------

=========  ===========================================================
Bits       Field
=========  ===========================================================
31:0       fx, signed
63:32      fy, signed
95:64      fz, signed
96         LAST: 1 on the last record of a region pair, 0 on every other record (release 1.2 on; 0 before)
117:97     zero
126:118    index: ``i`` for a home record, ``j`` for a neighbor record
127        1 for a neighbor record, 0 for a home record
=========  ===========================================================

For each region pair the engine sends one home record per loaded home particle in the order ``i = 0, 1, ..``, then one
neighbor record per loaded neighbor in the order ``j = 0, 1, ..``. Records of invalid particles are sent like any other,
with the sums of their dropped pairs (zero). Each component is the partial force in the output's fixed-point unit. The
reduction router adds the partial forces of the 48 engines.

The last record of a region pair is its last neighbor record, ``j = N − 1`` for ``N`` loaded neighbors, and only it has
LAST set. Home records always have LAST at 0. The record count of a region pair follows the loaded set sizes, which the
framing and capacity rules can cut (see Where requests meet), so LAST is how the reduction router tells where one
region pair's records end. A region pair that the loader abandons sends no records. The flag was added in release 1.2.
In releases 1.0 to 1.1.1 bit 96 is always 0.

A core reset loses the records that wait in the output FIFO and stage. If the last record of a region pair had not
been taken by the port, that region pair ends without a LAST record, and the next record after the reset is the home
record ``i = 0`` of the next region pair that is loaded. A region pair's records start with the first record after
power-up or after a LAST record. A home record with ``i = 0`` whose previous record was not LAST closes the records
before it as a region pair that was cut short. The force port shows this only when the next region pair's first record
arrives, and a reset looks like any gap in ``force_valid``. A reduction router that must drop a cut region pair sooner,
or must not add its forces before they are complete, has to learn of the engine's core reset from the control hub, or
hold each region pair's sums until its LAST record.

``force_data`` is defined only on a transfer. Between records, bit 96 among them, it may hold any value.

Registers
---------

The registers are 32 bits wide at word-aligned byte addresses. They live in the core domain and are reached through the
APB crossing. Reads of an unlisted address return 0, and writes to it are ignored, both without error. Bits that the
table does not name read as 0 and ignore writes, WIN_CMD reads as 0, and an address that is not a multiple of 4 is
unlisted. The reset column
is the value after a core reset, and "kept" marks a register that a core reset leaves as it was (its power-up value is
undefined). A write to a read-only register is ignored without error. Counters are 16 bits,
saturate at 0xFFFF, and are cleared by any write.

======  ================  =====  ========  ======================================================================
Offset  Name              Type   Reset     Fields
======  ================  =====  ========  ======================================================================
0x000   ID                RO     .         0x50FE0000 + 0x100 × REVISION + LANES
0x004   CTRL              RW     0         bit 0 ENABLE: region pairs may start
0x008   STATUS            RO     0         bit 0 BUSY (a region pair is in progress), bit 1 LOADED (a region pair
                                           waits), bit 2 OVERRUN (sticky, cleared by writing 1 to bit 2), bit 3
                                           SATURATED (sticky, cleared by writing 1 to bit 3; from release 1.4)
0x00C   CUTOFF_LO         RW     kept      bits 31:0 of the cutoff square
0x010   CUTOFF_HI         RW     kept      bits 9:0 are bits 41:32 of the cutoff square
0x014   TABLE_BASE        RW     kept      bits 5:0, the r² exponent at function table entry 0
0x018   DISCARD_COUNT     RC     0         beats discarded by the framing rules
0x01C   CLAMP_COUNT       RC     0         kept pairs whose table index was clamped
0x020   STALL_COUNT       RC     0         bubbles from the stall rule
0x024   REGION_COUNT      RC     0         region pairs completed
0x040   WIN_SEL           RW     kept      bits 7:6 table (0 function, 1 species, 2 fraction), bits 5:0 entry
0x044   WIN_CMD           WO     .         write 1 to commit the data registers into the entry, 2 to read the
                                           entry into the data registers
0x060   WIN_DATA0 .. 7    RW     kept      words 0 to 7 of the entry, at 0x060 + 4w
======  ================  =====  ========  ======================================================================

Type RC is read-only and cleared by any write. STATUS bits 2 and 3 are the only writable bits of STATUS, and each is
cleared on its own. The ID's low byte gives the lane count, and bits 15:8 the metal revision (REVISION): 0 up to
release 1.3.1 and 1 from release 1.4, so that the two-lane engine of release 1.4 reads 0x50FE0102 and its one-lane
build 0x50FE0101. Release 1.3.1 reads STATUS bit 3 as 0.

Saturation flag
~~~~~~~~~~~~~~~

STATUS.SATURATED (release 1.4) tells the host that a force on its way to the force port was clamped to the signed
32-bit range since the flag was last cleared. Three sites set it:

====================  ===============================================================================================
Site                  Event
====================  ===============================================================================================
force unit, each      a kept pair's force component whose FP32 value, before the conversion to an integer, has an
lane                  exponent field of 158 or above (a magnitude of 2^31 or more). The rule is the exponent's, so a
                      component of exactly -2^31 (0xCF000000), which converts without loss, sets the flag too. A pair
                      that is not kept never sets it.
neighbor              a neighbor partial force component clamped by the saturating subtract of the read-modify-write
accumulator, each     stage, on the forwarded or the read operand, for a slot that writes its result back
lane
home accumulator      a home record with a component clamped from its 48-bit sum
====================  ===============================================================================================

Each site loads its event into an event register at the core clock edge that registers the clamped value (the force
unit's output registers, the neighbor write stage and the home record). The flag is set at the next core clock edge,
so a STATUS read whose command executes at or after the second edge after the clamped value's returns it. Writing 1
to bit 3 clears the flag, and writing 1 to bit 2 alone leaves it. When an event and a clearing write meet in one cycle
the event wins and the flag stays set, as for OVERRUN. A core reset clears the flag and every event register, so an
event in flight at the reset is lost. An APB reset alone leaves it as it is.

Table window
~~~~~~~~~~~~

A table entry is written whole: the host selects the entry in ``WIN_SEL``, writes the eight data registers, and writes 1
to ``WIN_CMD``. A read command copies the entry into the data registers, from lane 0's copy. Both lanes' copies of a table
are written by one commit. The fraction table has 32 entries of two words (``F0`` in word 0, ``F1`` in word 1). A
fraction entry select above 31 wraps to its low five bits, and data words 2 to 7 are ignored for it and read back as 0.
Table select 3 is ignored by both commands. Other WIN_CMD values do nothing and are not table commands. The data
registers keep their value after a commit.

APB transfers
~~~~~~~~~~~~~

The slave follows APB with wait states: ``apb_pready`` is low in the access phase until the transfer completes in the
core domain, which takes five wait states outside resets. ``apb_pslverr`` is high with ``apb_pready`` when the
transfer had no effect, or when a core reset cut it (see the next section), for one of the reasons in the next
section.

``apb_prdata`` takes a new value only at the rising edge of ``apb_clk`` at which ``apb_pready`` rises. The value is the
register's for a read, and 0 for a write or for a transfer that ends with PSLVERR. It then holds in every cycle until
the next transfer completes, through idle cycles, wait states, core resets and APB resets. It is undefined from
power-up until the first transfer completes. One case differs: when an APB reset abandons a transfer whose response
is just reaching the bridge, that transfer's data (a read's value, 0 for a write, and 0 if the core is in reset) can
appear on ``apb_prdata`` at the edge where the reset takes effect, the third rising edge of ``apb_clk`` after
``apb_rst_n`` falls, while ``apb_pready`` stays low.

Where requests meet
-------------------

==============================================  ====================================================================
Case                                            Outcome
==============================================  ====================================================================
table command, or a write to CUTOFF or          Ends with PSLVERR and has no effect. The engine is idle when
TABLE_BASE, while the engine is not idle        ENABLE is 0 and no region pair is in progress.
write to CTRL while a region pair runs          Takes effect at once. Clearing ENABLE lets the running region pair
                                                finish, and stops the next from starting.
neighbor entry repeated within the              Distance 1 is forwarded. Distances 2 and 3 stall the issue, one
read-to-write distance                          bubble per cycle, counted in STALL_COUNT.
APB access started while the core is in reset   The core is in reset from the fall of ``rst_n`` to the second ``clk``
                                                edge after its rise. An access whose setup edge falls in that
                                                interval ends with PSLVERR and has no effect, or is served when the
                                                core has left reset before the bridge passes it on.
APB access pending when the core enters reset   Ends with PSLVERR, or without it if the core had completed it. A
                                                write that ends with PSLVERR here may or may not have taken effect,
                                                and a read that ends with PSLVERR returns 0.
APB reset during an access                      The access is abandoned without a response. A write that the core
                                                has already taken stays done, one that it has not is dropped, and
                                                which one happens is not defined.
APB access in the first cycle after either      Served normally, once the core has seen the request low, when the
reset ends                                      core is not in reset (previous rows otherwise).
``part_first`` while a region pair is           Abandons the incomplete region pair. The beat starts a new home set
incomplete (inside a set or between its two     and is stored.
sets)
beat without ``part_first`` while a home set    Discarded and counted in DISCARD_COUNT. This is the state after a
is due                                          core reset and after each complete region pair.
beats past a set's capacity                     Accepted and dropped. The set keeps its first records up to the
                                                capacity, and STATUS.OVERRUN is set.
``force_ready`` low during the drain            The drain waits. No record is lost, repeated or reordered.
core reset while records wait in the output     The records are lost. ``force_valid`` falls. A region pair whose LAST
FIFO or stage                                   record was among them ends without one.
counter increment in the cycle of a write       The write wins, and the counter reads 0.
to that counter
==============================================  ====================================================================
