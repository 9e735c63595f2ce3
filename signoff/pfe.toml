include = "signoff/pfe.limits.toml"
design = "design.json"

# about 140,000 placed cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/synth/pfe.v"
def = "build/flow/results/asap7/pfe/base/6_final.def"
gds = "build/flow/results/asap7/pfe/base/6_final.gds"

# the specification's limits budget the scan ports in shift mode alone; in func they carry no function and are held
# to the particle port budget, on the clock of their chain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# the chip grid feeds each M9 strap at three points: 10 um from either end and at its middle
[power]
sources.VDD = [["M9", 9.760, 12.15], ["M9", 9.760, 78.84], ["M9", 9.760, 145.53], ["M9", 20.560, 12.15], ["M9", 20.560, 78.84], ["M9", 20.560, 145.53], ["M9", 31.360, 12.15], ["M9", 31.360, 78.84], ["M9", 31.360, 145.53], ["M9", 42.160, 12.15], ["M9", 42.160, 78.84], ["M9", 42.160, 145.53], ["M9", 52.960, 12.15], ["M9", 52.960, 78.84], ["M9", 52.960, 145.53], ["M9", 63.760, 12.15], ["M9", 63.760, 78.84], ["M9", 63.760, 145.53], ["M9", 74.560, 12.15], ["M9", 74.560, 78.84], ["M9", 74.560, 145.53], ["M9", 85.360, 12.15], ["M9", 85.360, 78.84], ["M9", 85.360, 145.53], ["M9", 96.160, 12.15], ["M9", 96.160, 78.84], ["M9", 96.160, 145.53], ["M9", 106.960, 12.15], ["M9", 106.960, 78.84], ["M9", 106.960, 145.53], ["M9", 117.760, 12.15], ["M9", 117.760, 78.84], ["M9", 117.760, 145.53], ["M9", 128.560, 12.15], ["M9", 128.560, 78.84], ["M9", 128.560, 145.53], ["M9", 139.360, 12.15], ["M9", 139.360, 78.84], ["M9", 139.360, 145.53], ["M9", 150.160, 12.15], ["M9", 150.160, 78.84], ["M9", 150.160, 145.53], ["M9", 160.960, 12.15], ["M9", 160.960, 78.84], ["M9", 160.960, 145.53], ["M9", 171.760, 12.15], ["M9", 171.760, 78.84], ["M9", 171.760, 145.53], ["M9", 182.560, 12.15], ["M9", 182.560, 78.84], ["M9", 182.560, 145.53], ["M9", 193.360, 12.15], ["M9", 193.360, 78.84], ["M9", 193.360, 145.53], ["M9", 204.160, 12.15], ["M9", 204.160, 78.84], ["M9", 204.160, 145.53], ["M9", 214.960, 12.15], ["M9", 214.960, 78.84], ["M9", 214.960, 145.53], ["M9", 225.760, 12.15], ["M9", 225.760, 78.84], ["M9", 225.760, 145.53], ["M9", 236.560, 12.15], ["M9", 236.560, 78.84], ["M9", 236.560, 145.53], ["M9", 247.360, 12.15], ["M9", 247.360, 78.84], ["M9", 247.360, 145.53], ["M9", 258.160, 12.15], ["M9", 258.160, 78.84], ["M9", 258.160, 145.53], ["M9", 268.960, 12.15], ["M9", 268.960, 78.84], ["M9", 268.960, 145.53], ["M9", 279.760, 12.15], ["M9", 279.760, 78.84], ["M9", 279.760, 145.53], ["M9", 290.560, 12.15], ["M9", 290.560, 78.84], ["M9", 290.560, 145.53], ["M9", 301.360, 12.15], ["M9", 301.360, 78.84], ["M9", 301.360, 145.53]]
sources.VSS = [["M9", 6.160, 12.15], ["M9", 6.160, 78.84], ["M9", 6.160, 145.53], ["M9", 16.960, 12.15], ["M9", 16.960, 78.84], ["M9", 16.960, 145.53], ["M9", 27.760, 12.15], ["M9", 27.760, 78.84], ["M9", 27.760, 145.53], ["M9", 38.560, 12.15], ["M9", 38.560, 78.84], ["M9", 38.560, 145.53], ["M9", 49.360, 12.15], ["M9", 49.360, 78.84], ["M9", 49.360, 145.53], ["M9", 60.160, 12.15], ["M9", 60.160, 78.84], ["M9", 60.160, 145.53], ["M9", 70.960, 12.15], ["M9", 70.960, 78.84], ["M9", 70.960, 145.53], ["M9", 81.760, 12.15], ["M9", 81.760, 78.84], ["M9", 81.760, 145.53], ["M9", 92.560, 12.15], ["M9", 92.560, 78.84], ["M9", 92.560, 145.53], ["M9", 103.360, 12.15], ["M9", 103.360, 78.84], ["M9", 103.360, 145.53], ["M9", 114.160, 12.15], ["M9", 114.160, 78.84], ["M9", 114.160, 145.53], ["M9", 124.960, 12.15], ["M9", 124.960, 78.84], ["M9", 124.960, 145.53], ["M9", 135.760, 12.15], ["M9", 135.760, 78.84], ["M9", 135.760, 145.53], ["M9", 146.560, 12.15], ["M9", 146.560, 78.84], ["M9", 146.560, 145.53], ["M9", 157.360, 12.15], ["M9", 157.360, 78.84], ["M9", 157.360, 145.53], ["M9", 168.160, 12.15], ["M9", 168.160, 78.84], ["M9", 168.160, 145.53], ["M9", 178.960, 12.15], ["M9", 178.960, 78.84], ["M9", 178.960, 145.53], ["M9", 189.760, 12.15], ["M9", 189.760, 78.84], ["M9", 189.760, 145.53], ["M9", 200.560, 12.15], ["M9", 200.560, 78.84], ["M9", 200.560, 145.53], ["M9", 211.360, 12.15], ["M9", 211.360, 78.84], ["M9", 211.360, 145.53], ["M9", 222.160, 12.15], ["M9", 222.160, 78.84], ["M9", 222.160, 145.53], ["M9", 232.960, 12.15], ["M9", 232.960, 78.84], ["M9", 232.960, 145.53], ["M9", 243.760, 12.15], ["M9", 243.760, 78.84], ["M9", 243.760, 145.53], ["M9", 254.560, 12.15], ["M9", 254.560, 78.84], ["M9", 254.560, 145.53], ["M9", 265.360, 12.15], ["M9", 265.360, 78.84], ["M9", 265.360, 145.53], ["M9", 276.160, 12.15], ["M9", 276.160, 78.84], ["M9", 276.160, 145.53], ["M9", 286.960, 12.15], ["M9", 286.960, 78.84], ["M9", 286.960, 145.53], ["M9", 297.760, 12.15], ["M9", 297.760, 78.84], ["M9", 297.760, 145.53]]
# power and drop are judged on the streaming phase of the workload run, from the loader's first particle beat after the
# register loading (FIGURE stream_start_ns) to the force port's last record (FIGURE stream_end_ns): before it the run
# loads the tables and registers over APB for more than half its length, and after it only reads status, so an average
# over the whole run understates the power of an engine that streams region pairs by about half
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/pfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/flow/views/fakeregfile_128x64.lef"
model = ["sim/fakeregfile_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["force_data[97]", "force_data[98]", "force_data[99]", "force_data[100]", "force_data[101]", "force_data[102]", "force_data[103]", "force_data[104]", "force_data[105]", "force_data[106]", "force_data[107]", "force_data[108]", "force_data[109]", "force_data[110]", "force_data[111]", "force_data[112]", "force_data[113]", "force_data[114]", "force_data[115]", "force_data[116]", "force_data[117]"]
reason = "bits 117 to 97 of every force record are zero by the interface"

# reset pins, in both modes: shift mode holds scan_en at no value, so the pins reach their first stages there too
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "each reset pin is asynchronous and enters its own domain's two-flop synchronizer"

# handshake between the apb bridge and the registers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "the apb request enters the core through u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "the core acknowledge enters the apb side through u_apb.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage_n"]
reason = "the core reset state enters the apb side through u_apb.u_core_rst_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "the command words hold from before the request rises until the acknowledge falls, and the core takes them when its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_rdata", "u_regs.resp_err"]
reason = "the response holds while the acknowledge is up, and the bridge takes it when its synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"

# the core inside the specification's outline at the RTL freeze: 305.856 x 153.360 um
[[goal]]
figure = "core_area_um2"
max = 46907

# the project's own power goal, not a limit of the specification: 90% of release 1.0's power on the workload's
# streaming window at TT, 213.73 mW (its layout rebuilt from commit 8e389e1 with the two window figures added to the
# bench, and sign-off's power check run on it with this window), rounded down to a whole mW: 0.9 x 213.73 = 192.36.
# The earlier goal of 110 mW was 10% under release 1.0's 122.6 mW averaged over the whole workload run.
[[goal]]
figure = "power_mw"
max = 192

# LAST faults, planted by every whole sign-off run
[[fault]]
patch = "tests/faults/last_second_last.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_early_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_stuck_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_on_home.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_bit97.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_lost_front.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_lost_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_stale_back.patch"
fails = "bench"

# SATURATED and ID revision faults
[[fault]]
patch = "tests/faults/saturated_no_home.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturated_lane0_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturated_read_operand_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturated_partial_home.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturated_not_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturated_clear_bit2.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturated_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturated_apb_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_zero.patch"
fails = "bench"
