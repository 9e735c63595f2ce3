#!/usr/bin/env python3
"""Workload power of the final layout by unit and by clock gate, from a sign-off run's power report."""

import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

# unit of every register and macro by its hierarchical name, lanes summed
UNITS = [
    ("pair front", "neighbor buffers and record",
     r"u_lane\.(u_nbr[01]|home_1|half_1|self_1|u_pair\.(home_2|neighbor_2|species_2|allowed_2))"),
    ("pair front", "differences", r"u_lane\.u_pair\.(magnitude_3|negative_3|allowed_3)"),
    ("pair front", "r2", r"u_lane\.u_pair\.(partial_4|magnitude_4|negative_4|allowed_4|distance_5|magnitude_5|negative_5"
     r"|allowed_5)"),
    ("pair front", "cutoff", r"u_lane\.u_pair\.(kept_6|exponent_6|mantissa_6|magnitude_6|negative_6)"),
    ("pair front", "index", r"u_lane\.u_pair\.(table_index|fraction_7|clamp_7|delta_[xyz])"),
    ("table interpolation", "fraction", r"u_lane\.u_pair\.fraction_[89]"),
    ("table interpolation", "entries", r"u_lane\.(u_pair\.entry_9|species_pipe|g_species|species_words)"),
    ("table interpolation", "interpolation multiply-adds", r"u_lane\.u_pair\.g_interpolate"),
    ("table interpolation", "function table", r"u_lane\.u_func"),
    ("table interpolation", "species table", r"u_lane\.u_species"),
    ("", "lane slot tags", r"u_lane\.(valid_pipe|tag_pipe|kept_pipe|clamp_pipe|g_clamp|busy)"),
    ("", "repulsion", r"u_lane\.u_repulsion"),
    ("", "force", r"u_lane\.u_force"),
    ("", "home accumulator", r"u_hacc"),
    ("", "neighbor accumulators", r"u_nacc"),
    ("", "loader", r"u_loader"),
    ("", "drain", r"u_drain"),
    ("", "registers and APB bridge", r"u_regs|u_apb|u_core_reset|u_apb_reset|u_lane\.(table_read_data|read_select"
     r"|read_pending)"),
    ("", "issue sequencer", r"u_issue"),
    ("", "spare cells", r"spare_c\d+_r\d+_[a-z]_\w+"),
    ("", "clock tree", None),
]
UNIT_RULES = [(unit, re.compile(rf"(?:{pattern})(?:[\[$.]|$)")) for _, unit, pattern in UNITS if pattern]
PORT_UNITS = [("part_", "loader"), ("force_", "drain"), ("apb_", "registers and APB bridge")]

COLUMNS = ["sequential", "clock", "combinational", "macro"]
WINDOW_NOTE = re.compile(r"activity is counted from (\d+) to (\d+) ns of the run's (\d+)")
FIGURES = {"sequential": "sequential_power_mw", "clock": "clock_power_mw", "combinational": "combinational_power_mw",
           "macro": "macro_power_mw"}
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
MACRO_CELL = re.compile(r"fakeram|fakeregfile")
SPARE = re.compile(r"spare_c\d+_r\d+_[a-z]_")
TOLERANCE_MW = 0.1

RULE = ("A combinational cell goes to the unit of the registers, clock gates or macros that its output reaches through "
        "the fewest cells, split evenly between units at the same depth, else to the unit of the registers that drive "
        "it through the fewest cells, else to the unit of the output port that it drives. A clock gate and its copies "
        "go to the units of the flops and macros that each copy drives, by count, and the clock buffers to the clock "
        "tree. The spare cells, gates, ties and flops, are a unit of their own.")


def fail(reason):
    sys.exit(f"power_units: {reason}")


def lines_of(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text().splitlines()


def unit_of(name):
    plain = re.sub(r"^g_lane\[\d+\]\.", "", name)
    for unit, rule in UNIT_RULES:
        if rule.match(plain):
            return unit
    fail(f"no unit for {name}")


def read_instances(path):
    lines = lines_of(path)
    header = lines[0].split("\t") if lines else []
    wanted = ["instance", "cell", "leakage_w", "total_w"]
    missing = [column for column in wanted if column not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    index = [header.index(column) for column in wanted]
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name, cell, leakage, total = (fields[i] for i in index)
            instances[name] = (cell, float(total) * 1e3, float(leakage) * 1e3)
        except ValueError:
            fail(f"{path}:{number}: cannot read the line")
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    finished = False
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
            groups[fields[1]].add(fields[2])
        elif fields[:1] == ["CLOCK"] and len(fields) == 4:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{number}: cannot read the line")
    for group, names in groups.items():
        if not names:
            fail(f"{path} has no {group} group")
    if not finished:
        fail(f"{path} does not end with SCRIPT FINISHED")
    return groups


# the file ends in the loop that applies the activities, which is not read
def read_activity(path):
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rates = {}
    for number, line in enumerate(lines_of(path), 1):
        match = setting.match(line)
        if match:
            try:
                rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
            except ValueError:
                fail(f"{path}:{number}: cannot read the toggle rate")
        elif line.startswith("foreach "):
            break
        else:
            fail(f"{path}:{number}: cannot read the line")
    if not rates.get("clk"):
        fail(f"{path} gives no toggle rate for clk")
    return rates


def read_netlist(path):
    if not path.is_file():
        fail(f"no file {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    statement = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)\s*,?\s*")
    declaration = re.compile(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", re.S)
    cells = {}
    ports = {"input": set(), "output": set()}
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if not chunk or chunk == "endmodule" or chunk.startswith("module "):
            continue
        match = declaration.match(chunk)
        if match:
            if match.group(1) in ports:
                name = match.group(5)
                if match.group(2):
                    low, high = sorted((int(match.group(3)), int(match.group(4))))
                    ports[match.group(1)].update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    ports[match.group(1)].add(name)
            continue
        match = statement.match(chunk)
        if not match or connection.sub("", match.group(3)).strip():
            fail(f"{path}: cannot read the statement {chunk[:60]!r}")
        pins = []
        for pin, nets in connection.findall(match.group(3)):
            for net in nets.strip("{}").split(","):
                pins.append((pin, net.strip().lstrip("\\")))
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        fail(f"{path} holds no instance")
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power folder")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--limits", required=True, help="the specification's limits, for the fixed macro power")
    parser.add_argument("--units", required=True, help="unit table to write")
    parser.add_argument("--gates", required=True, help="clock gate table to write")
    arguments = parser.parse_args()
    power = pathlib.Path(arguments.power)

    instances = read_instances(power / "instances.tsv")
    groups = read_groups(power / "clocks.log")
    rates = read_activity(pathlib.Path(arguments.activity))
    cells, ports = read_netlist(pathlib.Path(arguments.netlist))

    report_path = pathlib.Path(arguments.report)
    if not report_path.is_file():
        fail(f"no file {report_path}")
    try:
        figures = json.loads(report_path.read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report_path}: cannot read the figures")
    if not isinstance(figures, dict):
        fail(f"{report_path}: cannot read the figures")
    # the span of the run that sign-off counted activity over, from its power check's note
    try:
        power_notes = json.loads(report_path.read_text())["checks"]["power"]["notes"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report_path}: cannot read the power check's notes")
    spans = [WINDOW_NOTE.fullmatch(note) for note in power_notes if note.startswith("activity is counted")]
    if len(spans) > 1 or (spans and not spans[0]):
        fail(f"{report_path}: cannot read the activity window in the power check's notes")
    if spans:
        start, end, length = spans[0].groups()
        span_text = f"counted from {start} to {end} ns of the workload run's {length} ns"
    else:
        span_text = "averaged over the whole workload run"
    report = {}
    for key in [*FIGURES.values(), "power_mw", "leakage_power_mw"]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path}: no figure {key}")
        report[key] = float(figures[key])
    limits_path = pathlib.Path(arguments.limits)
    if not limits_path.is_file():
        fail(f"no file {limits_path}")
    try:
        macro_fixed = tomllib.loads(limits_path.read_text())["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{limits_path}: cannot read power.macro_mw ({error})")

    # netlist against the power table
    for name in cells:
        if name not in instances:
            fail(f"{name} of the netlist is not in instances.tsv")
    for name, (_, total, _) in instances.items():
        if name not in cells and total != 0.0:
            fail(f"{name} takes power and is not in the netlist")

    kind = {}
    for name, (cell, _) in cells.items():
        if MACRO_CELL.match(cell):
            kind[name] = "macro"
        elif name in groups["clock"]:
            kind[name] = "gate" if cell.startswith("ICG") else "clock buffer"
        elif name in groups["sequential"]:
            kind[name] = "sequential"
        else:
            kind[name] = "combinational"

    driver = {}
    loads = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    fanout = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        # a spare gate, inverter or buffer leaves its output open, so the netlist lists no output pin for it
        if not any(pin in OUTPUT_PINS for pin, _ in pins) and not SPARE.match(name):
            fail(f"cannot tell the outputs of {cell}")
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = name
                fanout[name].append(net)
            else:
                loads[net].append(name)
                fanin[name].append(net)
    for net in loads:
        if net not in driver and net not in ports["input"]:
            fail(f"net {net} has no driver")

    # flops and macros by name, each gate copy by the flops and macros its clock reaches through the buffers
    share = {}
    for name, what in kind.items():
        if what in ("sequential", "macro"):
            share[name] = {unit_of(name): 1.0}
        elif what == "clock buffer":
            share[name] = {"clock tree": 1.0}
    sinks = {}
    for name, what in kind.items():
        if what != "gate":
            continue
        # a register file takes the gated clock on both its clock pins
        found = {}
        nets = [net for pin, net in cells[name][1] if pin == "GCLK"]
        while nets:
            for load in loads.get(nets.pop(), []):
                if kind[load] == "clock buffer":
                    nets += fanout[load]
                elif kind[load] in ("sequential", "macro"):
                    found.setdefault(load)
                else:
                    fail(f"clock gate {name} drives {load}, neither a register nor a clock buffer")
        if not found:
            fail(f"clock gate {name} drives no register")
        sinks[name] = list(found)
        counts = collections.Counter(next(iter(share[sink])) for sink in found)
        share[name] = {unit: count / len(found) for unit, count in counts.items()}

    # a combinational cell takes the units first reached downstream, else first reached upstream, else its port's
    reached = {}
    frontier = {}
    for name, units in share.items():
        if kind[name] != "clock buffer":
            for net in fanin[name]:
                source = driver.get(net)
                if source and kind[source] == "combinational":
                    frontier.setdefault(source, set()).update(units)
    while frontier:
        reached.update(frontier)
        following = {}
        for name, units in frontier.items():
            for net in fanin[name]:
                source = driver.get(net)
                if source and kind[source] == "combinational" and source not in reached:
                    following.setdefault(source, set()).update(units)
        frontier = following

    driven = {}
    frontier = {}
    for name, units in share.items():
        if kind[name] in ("sequential", "macro"):
            for net in fanout[name]:
                for load in loads.get(net, []):
                    if kind[load] == "combinational":
                        frontier.setdefault(load, set()).update(units)
    while frontier:
        driven.update(frontier)
        following = {}
        for name, units in frontier.items():
            for net in fanout[name]:
                for load in loads.get(net, []):
                    if kind[load] == "combinational" and load not in driven:
                        following.setdefault(load, set()).update(units)
        frontier = following

    tiers = collections.Counter()
    for name, what in kind.items():
        if what != "combinational":
            continue
        # spare gates and their ties drive nothing but other spares, and are a unit of their own
        if SPARE.match(name):
            share[name] = {"spare cells": 1.0}
            tiers["spare"] += 1
            continue
        units = reached.get(name)
        tier = "downstream"
        if not units:
            units = driven.get(name)
            tier = "upstream"
        if not units:
            units = {unit for net in fanout[name] if net in ports["output"]
                     for prefix, unit in PORT_UNITS if net.startswith(prefix)}
            tier = "by port"
        if not units:
            fail(f"cannot attribute {name} ({cells[name][0]}) to a unit")
        share[name] = {unit: 1.0 / len(units) for unit in units}
        tiers[tier] += 1
        if len(units) > 1:
            tiers["split"] += 1
            tiers["split mW"] += instances[name][1]

    # sums by unit and column
    column_of = {"sequential": "sequential", "macro": "macro", "gate": "clock", "clock buffer": "clock",
                 "combinational": "combinational"}
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    present = collections.defaultdict(set)
    leakage = collections.defaultdict(float)
    for name, units in share.items():
        _, total, leak = instances[name]
        column = column_of[kind[name]]
        for unit, part in units.items():
            table[unit][column] += part * total
            leakage[unit] += part * leak
            present[unit].add(column)
    for _, unit, _ in UNITS:
        if not present[unit]:
            fail(f"no instance of unit {unit}")

    macro_cells = [cells[name][0] for name, what in kind.items() if what == "macro"]
    unlisted = sorted({cell for cell in macro_cells if cell not in macro_fixed})
    if unlisted:
        fail(f"{limits_path}: power.macro_mw gives no figure for {', '.join(unlisted)}")
    fixed = sum(float(macro_fixed[cell]) for cell in macro_cells)

    # unit table
    width = 32
    column_width = 15

    def row(label, values, leak):
        numbers = [f"{values[column]:{column_width}.3f}" if column in values else f"{'-':>{column_width}}"
                   for column in COLUMNS]
        return f"{label:<{width}}{''.join(numbers)}{sum(values.values()):{column_width}.3f}{leak:{column_width}.3f}"

    units_text = [
        f"Power by unit in mW at TT on sign-off's workload activity, {span_text}, lanes 0 and 1 summed, from "
        f"{power / 'instances.tsv'} and {arguments.netlist}.",
        RULE,
        "Leakage is included in each column, and a dash marks a column in which the unit has no instance. macro_mw is "
        "the fixed power per macro of the specification's limits, added to the macros' own.",
        f"Combinational cells attributed downstream {tiers['downstream']}, upstream {tiers['upstream']}, by port "
        f"{tiers['by port']}, of which {tiers['split']} split between units ({tiers['split mW']:.3f} mW); "
        f"{tiers['spare']} spare gates and ties go to the spare cells.",
        "",
        f"{'unit':<{width}}{''.join(f'{column:>{column_width}}' for column in [*COLUMNS, 'total', 'leakage'])}",
    ]
    shown = []
    for group, unit, _ in UNITS:
        if group and group not in shown:
            shown.append(group)
            members = [member for member_group, member, _ in UNITS if member_group == group]
            values = collections.defaultdict(float)
            for member in members:
                for column, value in table[member].items():
                    values[column] += value
            units_text.append(row(group, values, sum(leakage[member] for member in members)))
        units_text.append(row(f"  {unit}" if group else unit, table[unit], leakage[unit]))
    figures_mw = sorted({float(macro_fixed[cell]) for cell in macro_cells})
    each = f"{figures_mw[0]:g} mW" if len(figures_mw) == 1 else "mW"
    units_text.append(row(f"macro_mw, {len(macro_cells)} x {each}", {"macro": fixed}, 0.0))
    sums = {column: sum(table[unit][column] for _, unit, _ in UNITS) for column in COLUMNS}
    with_fixed = dict(sums, macro=sums["macro"] + fixed)
    units_text.append(row("total", with_fixed, sum(leakage.values())))

    instances_total = sum(total for _, total, _ in instances.values())
    checks = [
        ("units without macro_mw", sum(sums.values()), "instances.tsv", instances_total),
        *((column, with_fixed[column], FIGURES[column], report[FIGURES[column]]) for column in COLUMNS),
        ("total", sum(with_fixed.values()), "power_mw", report["power_mw"]),
        ("leakage", sum(leakage.values()), "leakage_power_mw", report["leakage_power_mw"]),
    ]
    units_text.append("")
    for label, value, source, expected in checks:
        units_text.append(f"check {label} {value:.3f} mW against {source} {expected:.3f} mW")

    # clock gate table, copies under their gate's name
    clock_rate = rates["clk"]
    gates = collections.defaultdict(list)
    for name in sinks:
        gates[re.sub(r"_leaf\d+$", "", name)].append(name)
    gate_rows = []
    for gate, copies in gates.items():
        counts = collections.Counter(next(iter(share[sink])) for copy in copies for sink in sinks[copy])
        opens = []
        for copy in copies:
            if f"{copy}.GCLK" not in rates:
                fail(f"{arguments.activity} gives no toggle rate for {copy}.GCLK")
            opens.append(100.0 * rates[f"{copy}.GCLK"] / clock_rate)
        gate_power = sum(instances[copy][1] for copy in copies)
        gate_rows.append((sum(counts.values()), gate, len(copies), counts, min(opens), max(opens), gate_power))
    gate_rows.sort(key=lambda item: (-item[0], item[1]))
    gate_width = max(len(gate) for gate in gates) + 2
    gates_text = [
        f"Clock gates of the final layout, cloned copies under their gate's name. Open is the share of workload cycles "
        f"in which the gate is open, its GCLK toggle rate over clk's ({clock_rate:.6g} per second), from "
        f"{arguments.activity}. A gate that drives flops of several units has a line for each.",
        "",
        f"{'gate':<{gate_width}}{'copies':>7}{'sinks':>7}{'open %':>13}{'mW':>8}  unit (sinks)",
    ]
    for total_sinks, gate, copy_count, counts, low, high, gate_power in gate_rows:
        # a gate opened only by table writes rounds to zero, and is shown as below 0.01
        shown_low, shown_high = (f"{share:.2f}" if share == 0 or share >= 0.01 else "<0.01" for share in (low, high))
        spread = shown_low if shown_low == shown_high else f"{shown_low} to {shown_high}"
        by_unit = counts.most_common()
        gates_text.append(f"{gate:<{gate_width}}{copy_count:7d}{total_sinks:7d}{spread:>13}{gate_power:8.3f}  "
                          f"{by_unit[0][0]} ({by_unit[0][1]})")
        for unit, count in by_unit[1:]:
            gates_text.append(f"{'':<{gate_width + 35}}  {unit} ({count})")

    print("\n".join(units_text))
    off = [f"{label} {value:.3f} against {source} {expected:.3f}" for label, value, source, expected in checks
           if abs(value - expected) > TOLERANCE_MW]
    if off:
        fail(f"off by more than {TOLERANCE_MW} mW: {'; '.join(off)}")

    for path, text in ((arguments.units, units_text), (arguments.gates, gates_text)):
        pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(path).write_text("\n".join(text) + "\n")
    print(f"PASS every cell attributed and the table within {TOLERANCE_MW} mW of sign-off's figures, "
          f"{len(gates)} clock gates in {arguments.gates}")


if __name__ == "__main__":
    main()
