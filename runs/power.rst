Power recovery
==============

Release 1.0 (run 13) signs off at 122.6 mW on the sustained workload at TT. The chip carries 48 engines, so the
project's own goal for release 1.1 is 110 mW, 10% lower, with every target, margin and test of release 1.0 kept. The
figures below are sign-off's power check unless a row says otherwise, in mW at TT on the workload's activity.

Where the power goes
--------------------

``make power-units`` splits sign-off's instance table by unit (scripts/power_units.py). A combinational cell goes to
the unit of the registers or macros that its output reaches first, a clock gate to the units of the flops that it
drives, and the clock buffers to the clock tree. The 24.0 mW of the specification's 1.5 mW per macro no layout moves.
Run 13, lanes 0 and 1 summed:

=============================  ==========  =====  =============  ======  ======
Unit                           Sequential  Clock  Combinational  Macro   Total
=============================  ==========  =====  =============  ======  ======
pair front (stages 1 to 7)     2.03        0.09   1.65           3.94    7.71
table interpolation            4.83        0.20   5.21           7.57    17.81
lane slot tags                 1.10        0.07   0.07           .       1.23
repulsion                      5.10        0.30   4.69           .       10.09
force                          8.39        0.40   4.05           .       12.85
home accumulator               1.18        .      0.13           .       1.31
neighbor accumulators          2.71        0.01   1.21           21.24   25.18
loader                         0.10        0.01   0.01           0.27    0.39
drain                          3.23        0.00   0.21           .       3.45
registers and APB bridge       0.63        0.02   0.05           .       0.69
issue sequencer                0.78        .      0.01           .       0.79
clock tree                     .           17.11  .              .       17.11
specification, 16 x 1.5 mW     .           .      .              24.00   24.00
total                          30.08       18.21  17.30          57.01   122.60
=============================  ==========  =====  =============  ======  ======

The workload is the bench's sustained run on the final netlist: 1,604 register writes over APB, then four full region
pairs. Its first home record leaves at cycle 158,202 of 292,144, so the lanes are busy in 45% of the run and the
averages hold about twice that while they are. Every lane gate is open in 44.97% of the cycles, the register files'
in 45.2%, and the function and species tables' in 44.9%. The 2,261 BUFx12 of the tree take 16.9 mW whatever the
gates do, and the drain's 1,696 FIFO flops, the home accumulator and the issue sequencer have no gate.

``make drop-share`` counts the pair slots of the workload that the drop rules drop, from the reference model: 82.60%
(216,531 of 262,144), all of them by the cutoff, 17.37% to 17.43% kept in each region pair. In run 13 a dropped slot
still reads the neighbor buffer, loads every register of all 39 stages, reads the function table in stage 7 and the
species table in stage 12, and reads and writes its register file entry. The register files take 1.345 pJ for each
clock edge at either port, and both ports shared one gate, so the six files drew 21.2 mW for reads and writes of which
four in five wrote back the value that they had read.

The final netlist holds 28,390 flops and 768 clock gates. 17,732 inverters are driven by a flop's QN and 10,189 flop
D pins by an inverter, 13% of the cells, most in the delay lines, where a register's value passes unchanged to the
next one.
