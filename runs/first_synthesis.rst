First synthesis and the lane count
==================================

Runs 1 and 2 synthesize the complete RTL at two lanes, at the SS corner with LVT flops and LVT or SLVT logic, four
threads, and every register kept as written. Run 1 used the RTL before it was first committed, and run 2 the RTL of
commit daaafe3.

=======================  ===========  ===========
Figure                   Run 1        Run 2
=======================  ===========  ===========
cells                    130,085      116,856
flops                    29,837       28,198
macros                   16           16
SLVT cells               17.0%        17.9%
cell area                30,363 um2   28,758 um2
=======================  ===========  ===========

Cause
-----

The cell usage of run 1 showed 4,096 flops with an enable and about as many hold multiplexers in the two fraction
tables. Each table sat behind one clock gate whose enable also held the reset term, so every flop needed a hold path
for the cycles in which the gate opened without a write to its entry. About 18,000 cells are inverters straight behind
flops, since the ASAP7 flops give only QN and each register must store the RTL's value.

Fix
---

Each word of the fraction table now has its own clock gate (32 flops), enabled only by a write to its entry. The table
has no reset and a core reset must keep it, so the reset term is left out of these gates. The specification's clock
gating section says so.

Decision
--------

The plan keeps two lanes up to about 110,000 synthesized cells, the size at which sign-off was seen to fit this
machine in one level. Run 2 is 6% above it. Two lanes are kept, because the locked throughput goals
(bench_pair_cycles and bench_region_cycles) can only be met with two lanes, and because 18,000 of the cells are the
inverters above, which a netlist whose flops had a Q output would not hold. The risk is the memory of a whole sign-off
run, which is not yet run. If it fails for memory, the item goes to the pending list with the figure, since the size
limit of the specification (cells = 160,000, and up to 1.5 times that after synthesis) is met.

One lane at run 2's settings is about 47,000 cells, of which the 13 multipliers and 8 adders that the specification
asks for are about 31,000.
