Bogra-PFE release 1.2 ECO plan
==============================

Release 1.2 adds the LAST flag of the force stream (Bogra-PFE interface, Force stream) to release 1.1.1 as an ECO on
its routed database. Nothing else of the interface or the function changes. Release 1.1.1's RTL, scripts and layout
stay as they are, so that the build still makes its database byte for byte. The change stands in patches in eco/ that
the build applies to a copy of the sources: the RTL, the reference model with its case generator, and the testbench.
The copy's cases are written by the patched generator. The ECO brings the patched copy's new logic into the routed
database.

Drain and output stage
----------------------

The drain holds these parts, which the change passes through. Their reset is the core's synchronized reset.

=====================  ==============================================================================================
Part                   Function
=====================  ==============================================================================================
readout counter        ``running``, ``index`` and ``last_index`` (the loaded neighbor count minus one, taken at
                       ``start``). A read is issued when ``running`` and the FIFO has room for it, counting the reads
                       in flight. Reset clears ``running``.
read stages            four stages of ``tag_valid``, ``tag_last``, ``tag_index`` and ``tag_lane`` behind each read,
                       while the neighbor register files read the entry. ``tag_last`` is set on the read of
                       ``index == last_index``. Reset clears ``tag_valid`` and ``tag_last``.
neighbor stage         ``nbr_valid``, ``nbr_last``, ``nbr_index`` and the three sums, one cycle after the last read
                       stage. Reset clears ``nbr_valid`` and ``nbr_last``. ``done`` follows ``nbr_valid & nbr_last``
                       and ends the region pair.
output FIFO            16 entries of one record each, with ``write_ptr``, ``read_ptr`` and ``fifo_count``. A push
                       writes the home record when ``home_valid`` is high, else the neighbor record when ``nbr_valid``
                       is high. The two never coincide, since home records are written only while the lanes run and
                       neighbor records only after the last slot. The entries have no reset, and reset clears the
                       pointers and the count. An entry is written through a hold multiplexer on the free-running
                       core clock: synthesis gives the FIFO entries no clock gate.
pop                    ``fifo_count != 0`` and the stage not full, where ``stage_full`` is a registered copy of the
                       stage's occupancy. The head entry is ``fifo_mem[read_ptr]``.
output stage           ``front`` (the record on the port) and ``back``, each behind its own clock gate
                       (``u_front_gate``, ``u_back_gate``), whose enables are the load enables of the stage ORed with
                       reset. ``front`` loads ``back`` when ``back_valid``, else the head. ``back`` loads the head.
                       Reset clears ``front_valid``, ``back_valid`` and ``stage_full``. The data registers load
                       during reset, without effect, since the valid flags are clear.
port                   ``force_valid`` is ``front_valid``. ``force_data`` is the record in ``front``.
=====================  ==============================================================================================

The change
----------

A record in the FIFO and the stage grows from 106 to 107 bits. Bit 106 is LAST.

* Where LAST is formed: the neighbor record is written with bit 106 equal to ``nbr_last``, which is the read stages'
  ``tag_last`` one cycle later, so it is 1 exactly on ``j = last_index``. A home record is written with bit 106 at 0.
* How it travels: bit 106 of the FIFO entry is written with the rest of the record, read out through the same head
  multiplexer, and loaded into ``back`` and ``front`` by the same enables as the record's other bits.
* Where it leaves: ``force_data[96]`` is ``front[106]``. Bits 117:97 stay tied to 0.
* After a core reset the pointers, count and valid flags are cleared, so a LAST bit left in an entry or in ``front``
  or ``back`` is never sent: an entry is read only after a new push, and the stage shows data only with its valid set.
  Between records ``force_data[96]`` follows whatever ``front`` last loaded, and may be 1 or, after power-up, unknown
  while ``force_valid`` is low. Release 1.1.1 held it at 0 by a tie cell.
  ``nbr_last`` and ``tag_last`` are reset, so a read in flight at the reset can't mark a later record.

The patched copy's synthesis, with release 1.1.1's script, gives 18 new registers, ``u_drain.fifo_mem[0..15][106]``,
``u_drain.back[106]`` and ``u_drain.front[106]``. Their data cones reach 12 registers that the database has:
``nbr_valid``, ``nbr_last``, ``back_valid``, ``write_ptr[3:0]`` and ``read_ptr[3:0]`` of the drain, and
``home_valid`` of the home accumulator. The cones hold 121 gates of the synthesized netlist (the write decode of the
16 entries, their hold multiplexers, the 16-to-1 head multiplexer, the stage's multiplexer and the output
inverter). ``force_data[96]`` adds one port buffer of the type that drives its neighbors, and its tie cell goes.

The ECO
-------

The ECO is a scripted stage on release 1.1.1's final database.

1. The patched copy is synthesized with release 1.1.1's synthesis script.
2. The new registers' fan-in cones and the output inverter of ``force_data[96]`` are copied from that netlist into the
   database, under new gate and net names. The new registers keep their synthesized names. Each cone input joins the
   output net of the database's register of the same name. The tie cell of ``force_data[96]`` is removed, and a port
   buffer drives the port from the cone's output.
3. Each new flop is an SDFH scan flop, like every other flop of the core.
4. Clocks. A new FIFO bit takes its clock from the leaf net of the core tree that clocks bit 105 of the same entry, the
   entry's record-kind bit, since the entries have no clock gate. ``front[106]`` and ``back[106]`` take the gated
   clock of the copy of ``u_front_gate`` and ``u_back_gate`` that clocks ``front[105]`` and ``back[105]``. The gate
   is chosen by the register, never by where the flop lands, and each new flop is placed beside the flop whose clock
   net it shares, so that its arrival stays inside the clock window (295 to 380 ps at SS, 60 ps of skew). A gate copy
   drives at most 32 flops: the stage counts the flops of the chosen copy and stops if the new flop would exceed that,
   in which case another copy of the same gate, which shares its enable register, must be chosen.
5. Scan. Each new flop is put into the chain of the flop whose clock net it shares, right after that flop. The 18
   flops go to the core chains, which hold 1,891 or 1,892 flops, so the chains stay within 5% of one another. The
   chain report is written again from the database.
6. Placement. Every cell of the start database is held in place. The fill cells are taken out where new cells need
   room and put back after, and only the new cells are legalized.
7. Routing. The new and changed nets are routed incrementally, and the rest of the wiring is kept where the router
   allows. The new paths are the cones' paths into the 18 flops, ``back[106]`` to ``front[106]`` (two gate copies),
   ``front[106]`` to the port, and in shift mode the two scan hops of each new flop (from its predecessor, on the
   net that fed the successor before, with any buffer that it holds, and from the new flop to its successor). Hold at
   FF in both modes is judged on them, and any miss is repaired on those paths alone.
8. The stage writes its own final database, DEF, netlist, GDS and chain report, and sign-off judges them with the
   ECO's configuration, which holds release 1.1.1's limits, a frozen table against its final database, equivalence
   of the final netlist with the patched copy's synthesis, and its comparison with the patched RTL. Its own goals
   bound the cells added and removed, from the cone's size, and the cells moved at 0.
9. The project's scripts run on the ECO's database as on release 1.1.1's: the four-state reset simulation and the
   neighbor accumulator bench on the patched copy, the scan shift simulation of every chain from the new chain report,
   the clock and loop reports, the SLVT share, the floorplan check, the final netlist's equivalence, the workload run
   on the routed netlist with both cycle figures, and the SRAM hold figure.

Release 1.1.1 has no spare cells, so the ECO adds cells in the base layers, and is not a metal-only change.
