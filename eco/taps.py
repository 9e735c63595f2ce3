"""Finds the nets that the SATURATED change taps in the released netlist and maps its logic onto free spare cells.

Each tap is found by tracing back from a register that its site loads (the force unit's output registers, the
neighbor write stage, the home record, the register block's read data and status) and keeping the net whose function,
evaluated from the kit's Liberty functions over random register states, equals the detect that the site needs. The
logic is then placed on the spare cells nearest to what each gate joins, and written as router commands."""

import argparse
import glob
import gzip
import json
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "fake")
TRIALS = 2000


def fail(message):
    print(f"taps: {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = dict(PIN.findall(pins))
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS or (master.startswith("fake") and pin.startswith(("rd_out", "r_data"))):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            fail(f"no instances read from {path}")

    def register(self, name):
        if name not in self.instances:
            fail(f"no register {name} in the netlist")
        return name

    def pin_net(self, name, pin):
        net = self.instances[self.register(name)][1].get(pin)
        if not net:
            fail(f"{name}/{pin} has no net")
        return net

    def fan_in(self, net, depth, found=None):
        found = set() if found is None else found
        if depth == 0 or net in found:
            return found
        found.add(net)
        if net in self.driver:
            master, pins = self.instances[self.driver[net][0]]
            if not master.startswith(SEQUENTIAL):
                for pin, other in pins.items():
                    if pin not in OUTPUT_PINS and other:
                        self.fan_in(other, depth - 1, found)
        return found

    def leaves(self, net, found=None, seen=None):
        found = set() if found is None else found
        seen = set() if seen is None else seen
        if net in seen:
            return found
        seen.add(net)
        if net not in self.driver:
            found.add(net)
            return found
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        if master.startswith(SEQUENTIAL):
            found.add(name)
        elif not master.startswith("TIE"):
            for other_pin, other in pins.items():
                if other_pin not in OUTPUT_PINS and other:
                    self.leaves(other, found, seen)
        return found


def liberty_functions(folder):
    functions = {}
    for path in sorted(glob.glob(f"{folder}/*TT*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)|pin\s*\(\s*"?(\w+)"?\s*\)|(?<![\w])function\s*:\s*"([^"]*)"',
                                 text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                expression = match.group(3)
                for old, new in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or "),
                                 ("^", " != ")):
                    expression = expression.replace(old, new)
                functions.setdefault(cell, {})[pin] = compile(expression.strip(), cell, "eval")
    if not functions:
        fail(f"no Liberty functions read from {folder}")
    return functions


class Evaluator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions

    # a register's QN is the inverse of its state, and every other leaf takes a random value
    def value(self, net, state, memo):
        if net in memo:
            return memo[net]
        netlist = self.netlist
        if net not in netlist.driver:
            result = state.setdefault(net, random.random() < 0.5)
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            if master.startswith(SEQUENTIAL):
                if name not in state:
                    state[name] = random.random() < 0.5
                result = not state[name] if pin == "QN" else state[name]
            elif master.startswith("TIEHI"):
                result = True
            elif master.startswith("TIELO"):
                result = False
            else:
                inputs = {other_pin: self.value(other, state, memo) for other_pin, other in pins.items()
                          if other_pin not in OUTPUT_PINS and other}
                result = bool(eval(self.functions[master][pin], {}, inputs))
        memo[net] = result
        return result

    def matches(self, net, vector, function):
        for _ in range(TRIALS):
            state, context = vector()
            if self.value(net, state, {}) != function(context):
                return False
        return True


def find(evaluator, candidates, vector, function, what):
    found = [net for net in sorted(candidates) if evaluator.matches(net, vector, function)]
    if not found:
        fail(f"no net computes {what}")
    # the net nearest the registers: fewest gates between it and its leaves
    return min(found, key=lambda net: (len(evaluator.netlist.fan_in(net, 30)), net))


def bits(value, width):
    return [(value >> bit) & 1 for bit in range(width)]


def set_register(state, names, value):
    for name, bit in zip(names, bits(value, len(names))):
        state[name] = bool(bit)


def wide(width, edges):
    value = random.getrandbits(width)
    if random.random() < 0.5:
        value = random.choice(edges) ^ random.getrandbits(random.randint(0, width - 1))
    return value


def force_taps(netlist, evaluator, lane, taps):
    prefix = f"g_lane[{lane}].u_lane.u_force."
    leaves = netlist.leaves(netlist.pin_net(f"{prefix}force_out[0][0]$_DFF_P_", "D"))
    kept = [name for name in leaves if name.startswith(f"g_lane[{lane}].u_lane.kept_pipe[")]
    if len(kept) != 1:
        fail(f"lane {lane}: the force output registers read {len(kept)} kept bits")
    taps[f"force{lane}_kept_n"] = netlist.pin_net(kept[0], "QN")
    for axis, letter in enumerate("xyz"):
        product = [netlist.register(f"{prefix}g_component[{axis}].u_component.product[{bit}]$_DFF_P_")
                   for bit in range(32)]

        def vector():
            value = random.getrandbits(32)
            if random.random() < 0.5:
                value = value & ~(0xFF << 23) | random.choice([0, 127, 157, 158, 159, 190, 254, 255]) << 23
            state = {}
            set_register(state, product, value)
            return state, value

        candidates = netlist.fan_in(netlist.pin_net(f"{prefix}force_out[{axis}][30]$_DFF_P_", "D"), 8)
        taps[f"force{lane}_saturate_{letter}"] = find(evaluator, candidates, vector,
                                                      lambda value: (value >> 23 & 0xFF) >= 158,
                                                      f"lane {lane} exponent {letter} >= 158")


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def neighbor_taps(netlist, evaluator, lane, taps):
    prefix = f"g_lane[{lane}].u_nacc."
    taps[f"neighbor{lane}_written_n"] = netlist.pin_net(f"{prefix}operand_written$_SDFF_PP0_", "QN")
    edges = [0x7FFFFFFF, 0x80000000, 0, 0xFFFFFFFF]
    for axis, letter in enumerate("xyz"):
        write = [netlist.register(f"{prefix}write_{letter}[{bit}]$_DFF_P_") for bit in range(32)]
        old = [netlist.register(f"{prefix}operand_old_{letter}[{bit}]$_DFF_P_") for bit in range(32)]
        operand = [netlist.register(f"{prefix}operand_{letter}[{bit}]$_DFF_P_") for bit in range(32)]
        forward = netlist.register(f"{prefix}operand_forward[{axis}]$_SDFF_PP0_")

        def vector():
            state = {forward: random.random() < 0.5}
            values = [wide(32, edges) for _ in range(3)]
            for names, value in zip((write, old, operand), values):
                set_register(state, names, value)
            first = values[0] if state[forward] else values[1]
            return state, signed(first, 32) - signed(values[2], 32)

        candidates = netlist.fan_in(netlist.pin_net(f"{prefix}write_{letter}[30]$_DFF_P_", "D"), 5)
        taps[f"neighbor{lane}_high_{letter}"] = find(evaluator, candidates, vector,
                                                     lambda difference: difference > 0x7FFFFFFF,
                                                     f"lane {lane} {letter} clamp high")
        taps[f"neighbor{lane}_not_low_{letter}"] = find(evaluator, candidates, vector,
                                                        lambda difference: difference >= -0x80000000,
                                                        f"lane {lane} {letter} no clamp low")


def home_taps(netlist, evaluator, taps):
    taps["home_last_n"] = netlist.pin_net("u_hacc.sum_last$_SDFF_PP0_", "QN")
    for letter in "xyz":
        total = [netlist.register(f"u_hacc.sum_{letter}[{bit}]$_DFF_P_") for bit in range(48)]

        def vector():
            value = random.getrandbits(48)
            if random.random() < 0.6:
                value = value & (1 << 31) - 1 | random.choice([0, (1 << 17) - 1]) << 31
                if random.random() < 0.5:
                    value ^= 1 << random.randint(31, 47)
            state = {}
            set_register(state, total, value)
            return state, value

        candidates = netlist.fan_in(netlist.pin_net(f"u_hacc.home_{letter}[30]$_DFF_P_", "D"), 5)
        taps[f"home_saturate_{letter}"] = find(evaluator, candidates, vector,
                                               lambda value: value >> 31 not in (0, (1 << 17) - 1),
                                               f"home {letter} clamp")


def register_taps(netlist, evaluator, taps):
    address = [netlist.register(f"u_regs.command_addr[{bit}]$_DFFE_PP_") for bit in range(12)]
    state_bits = [netlist.register(f"u_regs.state[{bit}]$_SDFFE_PP0P_") for bit in range(3)]
    write = netlist.register("u_regs.command_write$_DFFE_PP_")

    def vector():
        value = random.choice([0, 8, 4, 12, random.getrandbits(12)])
        if random.random() < 0.5:
            value ^= 1 << random.randint(0, 11)
        phase = 2 if random.random() < 0.5 else random.randint(0, 7)
        state = {write: random.random() < 0.5}
        set_register(state, address, value)
        set_register(state, state_bits, phase)
        return state, (value, phase, state[write])

    candidates = set()
    for bit in (0, 1, 2, 3, 8, 30):
        netlist.fan_in(netlist.pin_net(f"u_regs.resp_rdata[{bit}]$_DFFE_PP_", "D"), 9, candidates)
    netlist.fan_in(netlist.pin_net("u_regs.overrun$_SDFFE_PP0P_", "D"), 9, candidates)
    for name in address + [write]:
        for load, _ in netlist.loads.get(netlist.pin_net(name, "QN"), []):
            master, pins = netlist.instances[load]
            if not master.startswith(SEQUENTIAL):
                candidates |= {net for pin, net in pins.items() if pin in OUTPUT_PINS}
    taps["regs_word_id"] = find(evaluator, candidates, vector, lambda c: c[0] >> 2 == 0, "ID word")
    taps["regs_word_status"] = find(evaluator, candidates, vector, lambda c: c[0] >> 2 == 2, "STATUS word")
    taps["regs_aligned"] = find(evaluator, candidates, vector, lambda c: c[0] & 3 == 0, "aligned")
    taps["regs_execute"] = find(evaluator, candidates, vector, lambda c: c[1] == 2, "execute state")
    taps["regs_write"] = find(evaluator, candidates, vector, lambda c: c[2], "write command")
    taps["regs_write_n"] = netlist.pin_net(write, "QN")
    data = netlist.register("u_regs.command_wdata[3]$_DFFE_PP_")
    inverted = [netlist.instances[load][1]["Y"] for load, pin in netlist.loads[netlist.pin_net(data, "QN")]
                if netlist.instances[load][0].startswith("INV")]
    if not inverted:
        fail("command_wdata[3] has no inverter on its output")
    taps["regs_data_3"] = sorted(inverted)[0]
    taps["regs_reset"] = netlist.pin_net(netlist.register("u_core_reset.second_stage_n$_DFF_P_"), "QN")
    taps["regs_read_3"] = netlist.pin_net("u_regs.resp_rdata[3]$_DFFE_PP_", "D")
    taps["regs_read_8"] = netlist.pin_net("u_regs.resp_rdata[8]$_DFFE_PP_", "D")


# the change: five event registers, the sticky bit and the two read data bits, in spare cell types
def logic(lanes):
    gates = []
    flops = []
    registers = {"home_event": "u_hacc.saturate_event", "saturated": "u_regs.saturated"}
    for lane in range(lanes):
        gates += [
            (f"force{lane}_any", "nor3", {"A": f"force{lane}_saturate_x", "B": f"force{lane}_saturate_y",
                                           "C": f"force{lane}_saturate_z"}),
            (f"force{lane}_event_d", "nor2", {"A": f"force{lane}_kept_n", "B": f"force{lane}_any"}),
            (f"neighbor{lane}_no_high", "nor3", {"A": f"neighbor{lane}_high_x", "B": f"neighbor{lane}_high_y",
                                                  "C": f"neighbor{lane}_high_z"}),
            (f"neighbor{lane}_low", "nand3", {"A": f"neighbor{lane}_not_low_x", "B": f"neighbor{lane}_not_low_y",
                                               "C": f"neighbor{lane}_not_low_z"}),
            (f"neighbor{lane}_no_low", "inv", {"A": f"neighbor{lane}_low"}),
            (f"neighbor{lane}_event_d", "aoi22", {"A1": f"neighbor{lane}_written_n", "A2": f"neighbor{lane}_written_n",
                                                   "B1": f"neighbor{lane}_no_high", "B2": f"neighbor{lane}_no_low"}),
        ]
        flops += [(f"force{lane}_event", f"force{lane}_event_d", f"force{lane}"),
                  (f"neighbor{lane}_event", f"neighbor{lane}_event_d", f"neighbor{lane}")]
        registers[f"force{lane}_event"] = f"g_lane[{lane}].u_lane.u_force.saturate_event"
        registers[f"neighbor{lane}_event"] = f"g_lane[{lane}].u_nacc.saturate_event"
    gates += [
        ("home_any", "nor3", {"A": "home_saturate_x", "B": "home_saturate_y", "C": "home_saturate_z"}),
        ("home_event_d", "nor2", {"A": "home_last_n", "B": "home_any"}),
    ]
    flops += [("home_event", "home_event_d", "home"), ("saturated", "saturated_d", "regs")]
    if lanes == 2:
        gates += [
            ("events_a", "nand3", {"A": "force0_event_n", "B": "neighbor0_event_n", "C": "home_event_n"}),
            ("events_b", "nand2", {"A": "force1_event_n", "B": "neighbor1_event_n"}),
            ("events", "or2", {"A": "events_a", "B": "events_b"}),
        ]
    else:
        gates += [("events", "nand3", {"A": "force0_event_n", "B": "neighbor0_event_n", "C": "home_event_n"})]
    gates += [
        ("events_far", "buf", {"A": "events"}),
        ("clear_command_n", "nand3", {"A": "regs_execute", "B": "regs_write", "C": "regs_data_3"}),
        ("status_word_n", "nand2", {"A": "regs_aligned", "B": "regs_word_status"}),
        ("clear", "nor2", {"A": "clear_command_n", "B": "status_word_n"}),
        ("hold", "nor2", {"A": "saturated_n", "B": "clear"}),
        ("next_n", "nor2", {"A": "events_far", "B": "hold"}),
        ("saturated_d", "nor2", {"A": "regs_reset", "B": "next_n"}),
        ("read_n", "nand2", {"A": "regs_execute", "B": "regs_write_n"}),
        ("read", "inv", {"A": "read_n"}),
        ("read_saturated", "nor2", {"A": "read_n", "B": "saturated_n"}),
        ("status_word", "and2", {"A": "regs_aligned", "B": "regs_word_status"}),
        ("read_3", "ao21", {"A1": "status_word", "A2": "read_saturated", "B": "regs_read_3"}),
        ("id_word", "and2", {"A": "regs_aligned", "B": "regs_word_id"}),
        ("read_8", "ao21", {"A1": "id_word", "A2": "read", "B": "regs_read_8"}),
    ]
    rewires = [("u_regs.resp_rdata[3]$_DFFE_PP_", "D", "read_3"), ("u_regs.resp_rdata[8]$_DFFE_PP_", "D", "read_8")]
    return gates, flops, rewires, registers


def read_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                                int(match.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()
    random.seed(1)

    netlist = Netlist(arguments.netlist)
    evaluator = Evaluator(netlist, liberty_functions(arguments.liberty))
    places = read_places(arguments.def_file)
    taps = {}
    for lane in range(arguments.lanes):
        force_taps(netlist, evaluator, lane, taps)
        neighbor_taps(netlist, evaluator, lane, taps)
    home_taps(netlist, evaluator, taps)
    register_taps(netlist, evaluator, taps)

    gates, flops, rewires, registers = logic(arguments.lanes)

    # free spares by type
    free = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_c\d+_r\d+_[a-z]_([a-z0-9]+?)_\d+$", name)
        if match:
            if match.group(1) == "flop":
                qn = netlist.instances[name][1]["QN"]
                loads = netlist.loads.get(qn, [])
                if len(loads) != 1 or not (loads[0][1] == "SI" or netlist.instances[loads[0][0]][0].startswith("BUF")):
                    fail(f"{name} drives more than its scan successor")
            free.setdefault(match.group(1), []).append((name, x, y))

    def place_of_net(net):
        name, _ = netlist.driver[net]
        return places[name][1:]

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def take(kind, point):
        if not free.get(kind):
            fail(f"no free spare {kind}")
        best = min(free[kind], key=lambda spare: (abs(spare[1] - point[0]) + abs(spare[2] - point[1]), spare[0]))
        free[kind].remove(best)
        return best

    # event flops at the centre of their site's taps, the sticky bit at the register block's
    used = {}
    signal_place = {}
    signal_net = dict(taps)
    for signal, net in taps.items():
        signal_place[signal] = place_of_net(net)
    for name, data, site in flops:
        points = [signal_place[s] for s in taps if s.startswith(site)]
        spare = take("flop", centre(points))
        used[name] = spare
        signal_place[name] = spare[1:]
        signal_place[f"{name}_n"] = spare[1:]
        signal_net[f"{name}_n"] = netlist.instances[spare[0]][1]["QN"]

    # gates: each at the centre of its inputs and its load, loads first where known
    consumers = {}
    for name, kind, inputs in gates:
        for signal in inputs.values():
            consumers.setdefault(signal, []).append(name)
    for name, data, site in flops:
        consumers.setdefault(data, []).append(name)
    for instance, pin, signal in rewires:
        consumers.setdefault(signal, []).append(("register", instance))
    order = []
    remaining = list(gates)
    while remaining:
        progress = False
        for gate in list(remaining):
            name, kind, inputs = gate
            if all(s in signal_place for s in inputs.values()):
                points = [signal_place[s] for s in inputs.values()]
                for consumer in consumers.get(name, []):
                    if isinstance(consumer, tuple):
                        points.append(places[consumer[1]][1:])
                    elif consumer in used:
                        points.append(used[consumer][1:])
                spare = take(kind, centre(points))
                used[name] = spare
                signal_place[name] = spare[1:]
                signal_net[name] = f"eco_{name}"
                order.append(gate)
                remaining.remove(gate)
                progress = True
        if not progress:
            fail("the change's gates form a loop without a register")

    with open(arguments.tcl, "w") as handle:
        for name, kind, inputs in order:
            pins = " ".join(f"{pin} {signal_net[s]}" for pin, s in inputs.items())
            handle.write(f"eco_gate {used[name][0]} {{{pins}}} {signal_net[name]}\n")
        for name, data, site in flops:
            handle.write(f"eco_flop {used[name][0]} {signal_net[data]}\n")
        for instance, pin, signal in rewires:
            handle.write(f"eco_rewire {{{instance}}} {pin} {signal_net[signal]}\n")
    summary = {
        "taps": taps,
        "spares": {name: spare[0] for name, spare in used.items()},
        "registers": {registers[name]: used[name][0] for name, _, _ in flops},
    }
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
