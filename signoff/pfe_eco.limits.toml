# Bogra-PFE pair-force engine: the specification's limits for a change made in metal alone on the released layout of
# the flat level pfe. They are the limits of pfe itself, with the frozen table of a metal-only change. Times in ns,
# loads in fF. Modes are func (functional) and shift (scan shift).

kind = "block"
kit = "asap7"

# the requirements estimate 80,000 placed cells at two lanes; the first synthesis at two lanes counted about 116,500,
# above that estimate, so the bar stays at twice the estimate and sign-off allows 1.5 times the bar after synthesis
cells = 160000

[limits]
# static drop per rail, counting every SRAM macro at 1.5 mW
ir_drop_pct = 3.0

[power]
macro_mw = { fakeram7_128x64 = 1.5, fakeram_256x64 = 1.5, fakeram7_64x256 = 1.5, fakeregfile_128x64 = 1.5 }

[routing]
# M1 to M7 for signals; M8 and M9 carry the chip's power grid
top_layer = "M7"
top_supply_layer = "M9"

# core clock 1.4 GHz, APB clock 100 MHz asynchronous, both at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# particle input, west edge: the distribution tile abuts
[[timing.port]]
name = "part_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
load_ff = 4

# force output, east edge: the reduction router is one tile away
[[timing.port]]
name = "force_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
load_ff = 10

# APB, north edge: the control hub is across the array
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 10

# scan, north edge, and every other port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# 16 SRAM macros: 2 home buffers, 4 neighbor buffers, 2 function tables, 2 species tables, 6 neighbor force files
[[goal]]
figure = "macro_area_um2"
min = 11400

# one full-size region pair (128 home against 512 neighbors, 2 lanes): issue cycles, and the sustained period with drain
[[goal]]
figure = "bench_pair_cycles"
max = 32768

[[goal]]
figure = "bench_region_cycles"
max = 33536

# the outline at RTL freeze: cells and macros of the frozen netlist at the specification's 62% starting utilization,
# 2:1, give a core of 305.856 x 153.360 um and, with its 2.16 um margin, a die of 310.176 x 157.680 um
[[goal]]
figure = "die_area_um2"
max = 48910

# a metal-only change: every base layer as released (the same cells in the same places, fill too), the ports, pin
# shapes and order, the outline and the clock tree kept, and the power grid above the signal layers untouched
[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = []
reason = "the change is made in the metal and via layers alone, on the spare cells of the released layout"
