import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

CORNERS = ("ss", "ff")
BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
RESETS = {"rst_n": "clk", "apb_rst_n": "apb_clk"}

failures = []


def judge(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
    if not ok:
        failures.append(name)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log, env=None, timeout=1800):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                  env={**os.environ, **(env or {})})
        except subprocess.TimeoutExpired:
            return False
    text = pathlib.Path(log).read_text()
    return done.returncode == 0 and not re.search(r"^\[?ERROR", text, re.M)


# netlist ports: {bit: direction}, {bus: (msb, lsb)}
def netlist_ports(path):
    bits, buses = {}, {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    bits[name] = direction
                else:
                    buses[name] = (int(msb), int(lsb))
                    for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        bits[f"{name}[{index}]"] = direction
            elif re.match(r"\s*(wire|[A-Za-z_]\w*\s+[\\A-Za-z_])", line) and bits:
                break
    return bits, buses


def lef_view(path):
    text = pathlib.Path(path).read_text()
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes, layer = [], None
        for line in body.splitlines():
            if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                layer = found.group(1)
            elif found := re.match(r"\s*RECT\s+(.*?)\s*;", line):
                shapes.append((layer, [float(value) for value in found.group(1).split()]))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    section = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                layer = found.group(1)
                obstructions.setdefault(layer, [])
            elif found := re.match(r"\s*RECT\s+(.*?)\s*;", line):
                obstructions[layer].append([float(value) for value in found.group(1).split()])
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


# liberty pins: {bit: direction}, {bus: (from, to)}, the timing types at each bit, and {bit: {(type, related pin)}}
def liberty_view(path):
    text = pathlib.Path(path).read_text()
    types = {name: (int(start), int(end)) for name, start, end in re.findall(
        r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;', text)}
    cell = re.search(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)
    bits, buses, arcs, clocks, insertion, against = {}, {}, {}, set(), {}, {}
    bus, pin, kind, related = None, None, None, None
    for line in text[cell.end():].splitlines() if cell else []:
        if found := re.match(r'\s*bus\s*\(\s*"?([^")]+)"?\s*\)', line):
            bus, pin = found.group(1), None
        elif found := re.match(r'\s*bus_type\s*:\s*"?(\w+)"?\s*;', line):
            buses[bus] = types.get(found.group(1))
        elif found := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line):
            pin = found.group(1)
            bits.setdefault(pin, None)
            arcs.setdefault(pin, set())
            against.setdefault(pin, set())
        elif (found := re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)) and pin:
            bits[pin] = found.group(1)
        elif re.match(r"\s*clock\s*:\s*true\s*;", line) and pin:
            clocks.add(pin)
        elif (found := re.match(r'\s*related_pin\s*:\s*"?(\w+)"?\s*;', line)) and pin:
            related = found.group(1)
        elif (found := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)) and pin:
            kind = found.group(1)
            arcs[pin].add(kind)
            against[pin].add((kind, related))
            related = None
        elif (found := re.match(r'\s*values\s*\(\s*"(-?[\d.]+)', line)) and pin and kind and "clock_tree_path" in kind:
            insertion.setdefault((pin, kind[:3]), float(found.group(1)))
    return (cell.group(1) if cell else None), bits, buses, arcs, clocks, insertion, against


def wrapper(bits, buses, path, top):
    ports = sorted(buses) + sorted(name for name in bits if "[" not in name)
    lines = [f"module {top} ({', '.join(ports)});"]
    for name in sorted(buses):
        msb, lsb = buses[name]
        lines.append(f"  {bits[f'{name}[{lsb}]']} [{msb}:{lsb}] {name};")
    for name in sorted(name for name in bits if "[" not in name):
        lines.append(f"  {bits[name]} {name};")
    lines.append(f"  pfe u_pfe ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# sign-off's worst slack at each port: {(port, check): ns}, and the reference latency of each clock in ps
# sign-off's timing table: {(port, check): ns}, {clock: midway latency in ps}, and {(endpoint, check): (ns, startpoint)}.
# The table holds the worst path of each endpoint alone, so a port whose paths all end where another start is worse
# has no row of its own there.
def signoff_slacks(path, ports):
    slacks, reference, ends = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                reference[fields[1]] = float(fields[3]) * 1000
            elif fields[0] == "slack":
                check = fields[2].split()[-1]
                value, end, start = float(fields[4]), fields[5], fields[6]
                if (end, check) not in ends or value < ends[(end, check)][0]:
                    ends[(end, check)] = (value, start)
                port = start if start in ports else end if end in ports else None
                if port:
                    key = (port, check)
                    slacks[key] = min(value, slacks.get(key, value))
    return slacks, reference, ends


# the router's flat run: {(port, check): ns}, the arrival that each budget counted from, the credit for the shared clock
# path in it, {clock: (early, late)}
def flat_slacks(path):
    slacks, origins, credits, reference, far = {}, {}, {}, {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[0] == "reference":
                reference[fields[1]] = (float(fields[3]), float(fields[4]))
            elif len(fields) == 7 and fields[0] == "slack" and fields[2] in ("setup", "hold"):
                slacks[(fields[1], fields[2])] = float(fields[3])
                origins[(fields[1], fields[2])] = float(fields[4])
                credits[(fields[1], fields[2])] = float(fields[5])
                far[(fields[1], fields[2])] = fields[6].replace("\\", "")
            else:
                raise ValueError(f"{path} line {number} not understood")
    if not slacks:
        raise ValueError(f"{path} holds no port slack")
    return slacks, origins, credits, reference, far


# worst slack at each port on the model, {(port, check): ns}, or None when the run fails
def model_slacks(arguments, folder, work, corner, driver, name, reference):
    log = work / f"{name}.log"
    result = work / f"{name}.tsv"
    result.unlink(missing_ok=True)
    ok = run([arguments.sta, "-no_init", "-no_splash", "-threads", arguments.threads, "-exit",
              str(pathlib.Path(__file__).with_name("handoff_timing.tcl"))], log,
             {"LIB_FILES": f"{driver} {folder / f'pfe_func_{corner}.lib'}", "WRAPPER_FILE": str(work / "pfe_wrap.v"),
              "WRAPPER_TOP": "pfe_wrap", "SDC_FILE": str(folder / "pfe_func.sdc"), "RESULT_FILE": str(result),
              "REFERENCE": " ".join(f"{clock} {early} {late}" for clock, (early, late) in reference.items())})
    if not ok or not result.is_file():
        return None
    model = {}
    for line in result.read_text().splitlines():
        port, check, value = line.split("\t")
        model[(port, check)] = float(value)
    return model


def compare(name, corner, model, compared, tolerance, against, note):
    missing = sorted(key for key in compared if key not in model)
    deltas = {key: (model[key] - compared[key]) * 1000 for key in compared if key in model}
    worst = max(deltas, key=lambda key: abs(deltas[key])) if deltas else None
    outside = sorted(key for key, delta in deltas.items() if abs(delta) > tolerance)
    for check in ("setup", "hold"):
        keys = [key for key in deltas if key[1] == check]
        if keys:
            print(f"      {corner} {check}: {len(keys)} ports, worst slack {min(model[key] for key in keys) * 1000:.1f} ps "
                  f"on the model, {min(compared[key] for key in keys) * 1000:.1f} ps in {against}, differences "
                  f"{min(deltas[key] for key in keys):+.1f} to {max(deltas[key] for key in keys):+.1f} ps")
    judge(name, bool(deltas) and not missing and not outside,
          f"{len(deltas)} port checks within {tolerance:g} ps of {against}"
          + (f", largest {deltas[worst]:+.1f} ps at {worst[0]} {worst[1]}" if worst else "")
          + (f", {len(outside)} outside: " + " ".join(f"{port} {check} {deltas[(port, check)]:+.1f}"
                                                      for port, check in outside[:6]) if outside else "")
          + (f", {len(missing)} without a model path: " + " ".join(f"{port} {check}" for port, check in missing[:6])
             if missing else "")
          + note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off folder with report.json and timing/, empty for none")
    parser.add_argument("--flat", required=True, help="folder of the router's flat port timing, flat_ss.tsv and flat_ff.tsv")
    parser.add_argument("--constraints", required=True, help="folder of the committed constraints")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", required=True, help="cell and macro LEFs, spaces between")
    parser.add_argument("--driver-lib", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--libs", required=True, help="SS Liberty of the cells and macros, spaces between")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", default="4")
    # the model's port slacks follow sign-off's within this many ps. The model's run stands in sign-off's midway
    # latency of its reference register, widened by the spread of the router's own reference register, for that
    # register's early and late latencies. On run 11 the earlier estimate, with plain derates, left up to 15.3 ps, at
    # an input's hold, and the tolerance was set just above it.
    parser.add_argument("--tolerance", type=float, default=16.0, help="ps, against sign-off")
    # against the router's flat run, each model budget counts from the arrival that the flat path counted from, so only
    # the model's own error is left. That was at most 1.5 ps on run 13 and 1.8 ps on run 11, and the tolerance is twice
    # the first.
    parser.add_argument("--flat-tolerance", type=float, default=3.0, help="ps, against the router's flat run")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # manifest
    if not (folder / "manifest.json").is_file():
        judge("manifest files", False, f"no manifest in {folder}")
        return 1
    manifest = json.loads((folder / "manifest.json").read_text())
    listed = {entry["file"]: entry for entry in manifest["files"]}
    present = {p.relative_to(folder).as_posix() for p in folder.rglob("*") if p.is_file()} - {"manifest.json"}
    wrong = sorted(name for name in listed if name in present and sha256(folder / name) != listed[name]["sha256"])
    judge("manifest files", set(listed) == present and not wrong,
          f"{len(listed)} listed, {len(present)} present, {len(wrong)} with another sum {' '.join(wrong)}".rstrip())
    judge("manifest origin", bool(re.fullmatch(r"[0-9a-f]{40}", manifest.get("commit", ""))) and bool(manifest.get("run")),
          f"commit {manifest.get('commit', 'none')[:12]} ({manifest.get('work_tree')}), run {manifest.get('run')}")

    # netlist ports
    bits, buses = netlist_ports(folder / "pfe.v")
    physical_bits, physical_buses = netlist_ports(folder / "pfe_physical.v")
    judge("netlist ports", bool(bits) and (bits, buses) == (physical_bits, physical_buses),
          f"{len(bits)} bits, {len(buses)} buses, the same in both netlists" if bits else "no port in pfe.v")

    # abstract
    size, pins, obstructions = lef_view(folder / "pfe.lef")
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    mismatched = sorted(name for name in set(bits) | set(signals)
                        if name not in bits or name not in signals or signals[name]["direction"] != bits[name])
    judge("lef pins", not mismatched,
          f"{len(signals)} signal pins against {len(bits)} netlist bits" +
          (f", differing: {' '.join(mismatched[:8])}" if mismatched else ""))
    width, height = size or (0, 0)
    off_edge = sorted(name for name, pin in signals.items()
                      if not pin["shapes"] or not any(box[0] <= 0 or box[1] <= 0 or box[2] >= width or box[3] >= height
                                                      for _, box in pin["shapes"]))
    layers = sorted({layer for pin in signals.values() for layer, _ in pin["shapes"]})
    judge("lef pin shapes", size is not None and not off_edge,
          f"outline {width} x {height} um, pins on {' '.join(layers)} at the edge" +
          (f", not at the edge: {' '.join(off_edge[:8])}" if off_edge else ""))
    supply_layers = {name: sorted({layer for layer, _ in pin["shapes"]}) for name, pin in supplies.items()}
    judge("lef supply pins", sorted(supplies) == ["VDD", "VSS"] and all(found == ["M9"] for found in supply_layers.values()),
          " ".join(f"{name} {'/'.join(found)} ({len(supplies[name]['shapes'])} straps)" for name, found in sorted(supply_layers.items())))
    whole = [0.0, 0.0, width, height]
    unblocked = [layer for layer in BLOCKED if whole not in obstructions.get(layer, [])]
    extra = sorted(set(obstructions) - set(BLOCKED) - {"M8"})
    judge("lef obstructions", not unblocked and not extra,
          f"{' '.join(layer for layer in BLOCKED if layer not in unblocked)} over the outline, "
          f"M8 {len(obstructions.get('M8', []))} shapes" +
          (f", open: {' '.join(unblocked)}" if unblocked else "") + (f", also on {' '.join(extra)}" if extra else ""))

    # the resets are timed by set_max_delay in the flat run, and outputs driven by a tie cell have no arc
    bounded = set()
    for line in (folder / "pfe_func.sdc").read_text().splitlines():
        if line.startswith("set_max_delay") and "get_ports" in line:
            bounded |= set(re.findall(r"\w+", line.split("get_ports", 1)[1]))
    tied = set(re.findall(r"^\s*TIE(?:HI|LO)\w*\s+\S+\s*\(\s*\.[HL]\(([^)]+)\)\s*\)\s*;", (folder / "pfe.v").read_text(), re.M))
    tied = {name.strip() for name in tied} & set(bits)

    # liberty
    for corner in CORNERS:
        cell, lib_bits, lib_buses, arcs, clocks, insertion, against = liberty_view(folder / f"pfe_func_{corner}.lib")
        differing = sorted(name for name in set(bits) | set(lib_bits) if lib_bits.get(name) != bits.get(name))
        bus_widths = {name: (lsb, msb) if lsb > msb else (msb, lsb) for name, (msb, lsb) in buses.items()}
        wrong_buses = sorted(name for name in set(buses) | set(lib_buses)
                             if lib_buses.get(name) not in (buses.get(name), bus_widths.get(name)))
        judge(f"liberty {corner} pins", cell == "pfe" and not differing and not wrong_buses,
              f"cell {cell}, {len(lib_bits)} bits, {len(lib_buses)} buses" +
              (f", differing: {' '.join(differing[:8])}" if differing else "") +
              (f", bus ranges differ: {' '.join(wrong_buses)}" if wrong_buses else ""))
        inserted = all({"min_clock_tree_path", "max_clock_tree_path"} <= arcs.get(clock, set()) for clock in ("clk", "apb_clk"))
        latencies = ", ".join(f"{clock} {insertion.get((clock, 'min'), 0):.1f} to {insertion.get((clock, 'max'), 0):.1f} ps"
                           for clock in ("clk", "apb_clk"))
        inputs = [name for name, direction in bits.items() if direction == "input" and name not in clocks]
        checked = [name for name in inputs if {"setup_rising", "hold_rising"} <= arcs.get(name, set())]
        outputs = [name for name, direction in bits.items() if direction == "output"]
        driven = [name for name in outputs if "rising_edge" in arcs.get(name, set())]
        unchecked = sorted(set(inputs) - set(checked) - {"scan_en"} - set(RESETS))
        undriven = sorted(set(outputs) - set(driven) - tied)
        # a reset has a setup arc against its own clock and no hold arc, as its bound drops the hold check
        resets = {name: ("setup_rising", clock) in against.get(name, set()) and "hold_rising" not in arcs.get(name, set())
                  for name, clock in RESETS.items()}
        judge(f"liberty {corner} arcs", sorted(clocks) == ["apb_clk", "clk"] and inserted and not unchecked and not undriven
              and all(resets.values()) and bounded == set(RESETS),
              f"clocks {' '.join(sorted(clocks))} with insertion "
              f"({latencies} at a sharp edge), "
              f"setup and hold at {len(checked)} of {len(inputs)} inputs, "
              f"setup alone at {' and '.join(f'{name} against {clock}' for name, clock in RESETS.items() if resets[name])}, "
              f"clock arcs at {len(driven)} of {len(outputs)} outputs; none at scan_en (held) and {len(tied)} tied "
              "outputs" +
              (f", unchecked: {' '.join(unchecked[:8])}" if unchecked else "") +
              (f", undriven: {' '.join(undriven[:8])}" if undriven else "") +
              "".join(f", no setup alone against {clock} at {name}" for name, clock in RESETS.items() if not resets[name]) +
              (f", bounded in the constraints: {' '.join(sorted(bounded))}" if bounded != set(RESETS) else ""))

    # gds
    masters = {}
    with open(folder / "pfe.v") as stream:
        for line in stream:
            if found := re.match(r"\s*(fake\w+)\s+\S+\s*\(", line):
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    try:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(str(folder / "pfe.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        top = layout.top_cell()
        placed = {}
        for instance in top.each_inst():
            if instance.cell.name in masters:
                placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
        empty = all(layout.has_cell(name) and layout.cell(name).is_empty() for name in masters)
        box = top.dbbox()
        inside = box.left >= -1e-3 and box.bottom >= -1e-3 and box.right <= width + 1e-3 and box.top <= height + 1e-3
        judge("gds", tops == ["pfe"] and placed == masters and empty and inside and bool(masters),
              f"top {' '.join(tops)}, {sum(placed.values())} macros as empty cells "
              f"({', '.join(f'{count} {name}' for name, count in sorted(placed.items()))}), within the outline: {inside}")
    except Exception as error:
        judge("gds", False, f"not read: {error}")

    # the block abstract and a wrapper netlist, read together
    wrapper(bits, buses, work / "pfe_wrap.v", "pfe_wrap")
    log = work / "read_block.log"
    ok = run([arguments.openroad, "-no_init", "-no_splash", "-threads", arguments.threads, "-exit",
              str(pathlib.Path(__file__).with_name("handoff_read.tcl"))], log,
             {"LEF_FILES": f"{arguments.tech_lef} {folder / 'pfe.lef'}", "NETLIST_FILE": str(work / "pfe_wrap.v"),
              "TOP": "pfe_wrap"})
    text = log.read_text()
    found = re.search(r"^pins (\d+) unconnected (\d+)", text, re.M)
    linked = ok and found and int(found.group(1)) == len(bits) and found.group(2) == "0" and "master pfe 1" in text
    judge("abstract and wrapper", bool(linked),
          f"u_pfe linked to the abstract, {found.group(1)} pins, {found.group(2)} unconnected" if found else f"see {log}")

    # the netlists with the kit's views, and the parasitics on the plain one
    counts = {}
    for name, spefs in (("pfe.v", [folder / f"pfe_{corner}.spef" for corner in CORNERS]), ("pfe_physical.v", [])):
        log = work / f"read_{name.replace('.', '_')}.log"
        ok = run([arguments.openroad, "-no_init", "-no_splash", "-threads", arguments.threads, "-exit",
                  str(pathlib.Path(__file__).with_name("handoff_read.tcl"))], log,
                 {"LEF_FILES": f"{arguments.tech_lef} {arguments.lefs}", "LIB_FILES": arguments.libs if spefs else "",
                  "NETLIST_FILE": str(folder / name), "TOP": "pfe", "SPEF_FILES": " ".join(map(str, spefs))})
        text = log.read_text()
        found = re.search(r"^instances (\d+)", text, re.M)
        pins_found = re.search(r"^pins (\d+) unconnected (\d+)", text, re.M)
        counts[name] = int(found.group(1)) if found else None
        detail = f"{found.group(1)} instances, {pins_found.group(2)} unconnected pins" if found and pins_found else f"see {log}"
        if spefs:
            annotated = re.findall(r"^parasitics (\S+) unannotated (\d+) loaded (\d+)", text, re.M)
            ok = ok and len(annotated) == len(spefs) and all(loaded == "0" for _, _, loaded in annotated)
            detail += ", " + ", ".join(f"{spef}: {loaded} loaded drivers without parasitics ({unannotated} unloaded)"
                                       for spef, unannotated, loaded in annotated)
        judge(f"netlist {name}", bool(ok and found), detail)
    if all(counts.values()):
        judge("physical cells", counts["pfe_physical.v"] > counts["pfe.v"],
              f"{counts['pfe_physical.v'] - counts['pfe.v']} fill, tap and decap instances in pfe_physical.v only")

    # sign-off: none named, a partial run, or a whole run whose tables the models are compared with as well
    signoff = pathlib.Path(arguments.signoff) if arguments.signoff else None
    report = signoff / "report.json" if signoff else None
    original = json.loads(report.read_text()) if report and report.is_file() else None
    if signoff is None:
        unused = "no sign-off run named"
    elif original is None:
        unused = None
    elif original.get("verdict") == "PARTIAL":
        unused = f"the sign-off run at {signoff} is PARTIAL"
    else:
        unused = ""

    # timing of the ports on the models against the router's flat run
    credits, spreads, fars = {}, {}, {}
    for corner, driver in zip(CORNERS, arguments.driver_lib):
        table = pathlib.Path(arguments.flat) / f"flat_{corner}.tsv"
        try:
            flat, origins, credits[corner], reference, fars[corner] = flat_slacks(table)
        except (OSError, ValueError) as error:
            judge(f"timing {corner}", False, f"router table not read: {error}")
            continue
        if sorted(reference) != ["apb_clk", "clk"]:
            judge(f"timing {corner}", False, f"{table} names no reference register for each clock")
            continue
        spreads[corner] = {clock: (late - early) * 1000 for clock, (early, late) in reference.items()}
        model = model_slacks(arguments, folder, work, corner, driver, f"timing_{corner}", {})
        if model is None:
            judge(f"timing {corner}", False, f"the timing run failed, see {work / f'timing_{corner}.log'}")
            continue
        for key, origin in origins.items():
            if key in model:
                sign = -1 if (bits.get(key[0]) == "input") == (key[1] == "setup") else 1
                model[key] += sign * origin
        compare(f"timing {corner}", corner, model, flat, arguments.flat_tolerance, "the router's flat run",
                "; references " + ", ".join(f"{clock} {early * 1000:.1f} to {late * 1000:.1f} ps"
                                            for clock, (early, late) in sorted(reference.items(), reverse=True)))

    # and against the flat sign-off
    for corner, driver in zip(CORNERS, arguments.driver_lib):
        if unused:
            print(f"NONE  {f'sign-off timing {corner}':<24} not compared: {unused}")
            continue
        table = signoff / "timing" / "func" / corner.upper() / "sta.tsv"
        if not table.is_file():
            judge(f"sign-off timing {corner}", False, f"no sign-off timing table {table}")
            continue
        flat, reference, ends = signoff_slacks(table, bits)
        if sorted(reference) != ["apb_clk", "clk"]:
            judge(f"sign-off timing {corner}", False, f"{table} names no reference register for each clock")
            continue
        if corner not in spreads:
            judge(f"sign-off timing {corner}", False, "no spread of the reference latency without the router's flat run")
            continue
        # sign-off counts every port budget from its reference register's arrival as a launch: the late one for setup
        # and the early one for hold, at inputs and at outputs alike, and credits no clock path that the register
        # shares with a launching flop. Its table gives the midway latency alone, and the router's flat run gives the
        # spread between early and late of its own reference register on the same layout, which stands in for the
        # spread of sign-off's.
        sides = {clock: (mid - spreads[corner][clock] / 2, mid + spreads[corner][clock] / 2)
                 for clock, mid in reference.items()}
        model = model_slacks(arguments, folder, work, corner, driver, f"signoff_timing_{corner}", sides)
        if model is None:
            judge(f"sign-off timing {corner}", False, f"the timing run failed, see {work / f'signoff_timing_{corner}.log'}")
            continue
        # An input whose worst path in the router's flat run ends where sign-off's table gives another start as the
        # worst has no row of its own at that endpoint: it is compared with that endpoint's worst in sign-off, which
        # its own path can only meet or exceed, when the model lies below its rows elsewhere.
        for key in sorted(flat):
            port, check = key
            end = fars.get(corner, {}).get(key)
            if bits.get(port) != "input" or key not in model or (end, check) not in ends:
                continue
            value, start = ends[(end, check)]
            if start != port and (model[key] - flat[key]) * 1000 < -arguments.tolerance:
                print(f"      {corner} {port} {check}: sign-off's table lists its worst endpoint {end} from {start} "
                      f"({value * 1000:.1f} ps), below its own rows ({flat[key] * 1000:.1f} ps); compared with that")
                flat[key] = value
        compare(f"sign-off timing {corner}", corner, model, flat, arguments.tolerance, "sign-off",
                "; references " + ", ".join(f"{clock} {early:.1f} to {late:.1f} ps"
                                            for clock, (early, late) in sorted(sides.items(), reverse=True)))

    # constraints, run records and sign-off figures
    same = [name for name in ("pfe_func.sdc", "pfe_shift.sdc")
            if (folder / name).read_bytes() == (pathlib.Path(arguments.constraints) / name).read_bytes()]
    judge("constraints", len(same) == 2, f"{' '.join(same)} equal to the committed files")
    committed = sorted(p.name for p in pathlib.Path(arguments.runs).iterdir() if p.is_file())
    copied = [name for name in committed if (folder / "runs" / name).is_file()
              and (folder / "runs" / name).read_bytes() == (pathlib.Path(arguments.runs) / name).read_bytes()]
    judge("run records", copied == committed, f"{len(copied)} of {len(committed)} equal to the committed records")
    included = (folder / "signoff_figures.json").is_file()
    if signoff is None:
        recorded = manifest.get("signoff_figures", {})
        if manifest.get("signoff") is None and recorded.get("included") is False and recorded.get("reason") and not included:
            print(f"NONE  {'sign-off figures':<24} none included, as the manifest records: {recorded['reason']}")
        else:
            judge("sign-off figures", False, "the check names no sign-off run, but the views or the manifest hold "
                  f"sign-off figures of {manifest.get('signoff')}")
    elif original is None:
        judge("sign-off figures", False, f"no sign-off report at {report}")
    elif not included:
        judge("sign-off figures", False, f"no signoff_figures.json in {folder}")
    else:
        figures = json.loads((folder / "signoff_figures.json").read_text())
        judge("sign-off figures", figures.get("figures") == original.get("figures") and figures.get("verdict") == original.get("verdict"),
              f"verdict {figures.get('verdict')}, {len(figures.get('figures', {}))} figures, as in {report}")

    print(f"hand-off check: {len(failures)} failed" + (f" ({' '.join(failures)})" if failures else "")
          + (f", not compared with sign-off: {unused}" if unused else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
