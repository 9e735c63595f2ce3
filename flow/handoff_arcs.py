import argparse
import json
import pathlib
import re
import sys

# a measured ratio of derated to plain arrival further than this from the constraints' factor means that some path
# to the output is not derated as the rest, so one factor cannot stand for it
RATIO_TOLERANCE = 0.005

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="timing model as the router wrote it")
parser.add_argument("--figures", required=True, help="reset and output figures of the model session")
parser.add_argument("--constraints", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--record", required=True)
arguments = parser.parse_args()

# derates
derates = {}
for line in pathlib.Path(arguments.constraints).read_text().splitlines():
    if found := re.fullmatch(r"set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell|net)_delay\s*", line.strip()):
        derates.setdefault(found.group(1), {})[found.group(3)] = float(found.group(2))
for side in ("early", "late"):
    values = derates.get(side, {})
    if sorted(values) != ["cell", "net"] or values["cell"] != values["net"]:
        sys.exit(f"{arguments.constraints}: no single {side} derate for cells and nets: {values}")
factors = {side: derates[side]["cell"] for side in ("early", "late")}

# figures
resets, ratios = {}, {"early": [], "late": []}
for number, line in enumerate(pathlib.Path(arguments.figures).read_text().splitlines(), 1):
    fields = line.split("\t")
    if fields[0] == "reset" and len(fields) == 6:
        port, clock, edge, slew, value = fields[1:]
        reset = resets.setdefault(port, {"clock": clock, "rise": {}, "fall": {}})
        if reset["clock"] != clock:
            sys.exit(f"{arguments.figures} line {number}: {port} ends at {clock} and {reset['clock']}")
        reset[edge][float(slew)] = float(value)
    elif fields[0] == "output" and len(fields) == 6:
        port, side, edge, derated, plain = fields[1:]
        ratios[side].append((float(derated) / float(plain), port, edge))
    else:
        sys.exit(f"{arguments.figures} line {number} not understood")
if not resets or not all(ratios.values()):
    sys.exit(f"{arguments.figures} holds no reset or no output figures")
for side, found in ratios.items():
    off = [(ratio, port, edge) for ratio, port, edge in found if abs(ratio - factors[side]) > RATIO_TOLERANCE]
    if off:
        sys.exit(f"{side} arrivals at {len(off)} outputs are not derated by {factors[side]:g}: "
                 + " ".join(f"{port} {edge} {ratio:.4f}" for ratio, port, edge in off[:6]))

text = pathlib.Path(arguments.model).read_text()
if "Early times stand in the groups with an sdf_cond." not in text:
    sys.exit(f"{arguments.model} does not say which clock-to-output groups hold the early times")


def number(value):
    written = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if written == "-0" else written


def pin_block(name):
    found = re.search(rf'^    pin\("{re.escape(name)}"\) \{{\n.*?^    \}}\n', text, re.S | re.M)
    if not found:
        sys.exit(f"{arguments.model} has no pin {name}")
    return found


GROUP = re.compile(r"^      timing\(\) \{\n.*?^      \}\n", re.S | re.M)

# reset arcs
# the router's own groups at a reset pin time the first stage against its clock insertion, which the bound leaves
# out, so they are replaced
slews = sorted(next(iter(resets.values()))["rise"])
template = (f'  lu_table_template(reset_constraint) {{\n    variable_1 : constrained_pin_transition;\n'
            f'    index_1("{",".join(number(slew) for slew in slews)}");\n  }}\n')
last = list(re.finditer(r"^  lu_table_template\(\w+\) \{\n.*?^  \}\n", text, re.S | re.M))[-1]
text = text[:last.end()] + template + text[last.end():]
record = {"model": pathlib.Path(arguments.output).name, "reset_arcs": [], "derate": {}}
for port, reset in sorted(resets.items()):
    if any(sorted(reset[edge]) != slews for edge in ("rise", "fall")):
        sys.exit(f"{arguments.figures}: {port} is not taken at the transitions {slews}")
    block = pin_block(port)
    groups = GROUP.findall(block.group())
    replaced = []
    for group in groups:
        kind = re.search(r"timing_type : (\w+);", group).group(1)
        related = re.search(r'related_pin : "([^"]+)";', group).group(1)
        first = re.search(r'rise_constraint\(\w+\) \{\s*values\("(-?[\d.]+)', group)
        replaced.append(f"{kind} against {related}" + (f", {first.group(1)} ps rising at sharp edges" if first else ""))
    arc = (f'      timing() {{\n        related_pin : "{reset["clock"]}";\n        timing_type : setup_rising;\n'
           + "".join(f'        {edge}_constraint(reset_constraint) {{\n'
                     f'          values("{",".join(number(reset[edge][slew]) for slew in slews)}");\n        }}\n'
                     for edge in ("rise", "fall"))
           + "      }\n")
    body = block.group()
    for group in groups:
        body = body.replace(group, "")
    body = body[:body.rindex("    }\n")] + arc + "    }\n"
    text = text[:block.start()] + body + text[block.end():]
    record["reset_arcs"].append({"port": port, "related_pin": reset["clock"], "timing_type": "setup_rising",
                                 "transitions_ps": slews, "rise_ps": [reset["rise"][slew] for slew in slews],
                                 "fall_ps": [reset["fall"][slew] for slew in slews], "replaced": replaced})


# derated clock-to-output and insertion arcs
# a top with ideal clocks takes the insertion off every arc of the model, so the insertion takes the derates as well
def scaled(match, factor):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda value: number(float(value.group()) * factor), match.group(2))
    return match.group(1) + values


counts = {"rising_edge": 0, "min_clock_tree_path": 0, "max_clock_tree_path": 0}
pieces, at = [], 0
for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.S | re.M):
    body = pin.group()
    groups = {kind: [group for group in GROUP.findall(body) if f"timing_type : {kind};" in group] for kind in counts}
    sides = sorted("early" if "sdf_cond" in group else "late" for group in groups["rising_edge"])
    if groups["rising_edge"] and sides != ["early", "late"]:
        sys.exit(f"{arguments.model}: {pin.group(1)} has clock-to-output groups {sides}, not one early and one late")
    for kind, found in groups.items():
        for group in found:
            early = "sdf_cond" in group if kind == "rising_edge" else kind.startswith("min")
            factor = factors["early" if early else "late"]
            body = body.replace(group, re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*)(values\(.*?\);)",
                                              lambda match: scaled(match, factor), group, flags=re.S))
            counts[kind] += 1
    pieces += [text[at:pin.start()], body]
    at = pin.end()
text = "".join(pieces) + text[at:]
if not counts["rising_edge"] or not counts["min_clock_tree_path"] or not counts["max_clock_tree_path"]:
    sys.exit(f"{arguments.model}: clock-to-output or insertion groups missing: {counts}")
record["derate"] = {"late": factors["late"], "early": factors["early"],
                    "from": "set_timing_derate -cell_delay and -net_delay of the functional constraints",
                    "groups": {"clock_to_output": counts["rising_edge"],
                               "insertion": counts["min_clock_tree_path"] + counts["max_clock_tree_path"]},
                    "measured": {side: {"arrivals": len(found), "lowest": round(min(found)[0], 4),
                                        "highest": round(max(found)[0], 4)} for side, found in ratios.items()}}

text = text.replace("  /* Early times stand in the groups with an sdf_cond. */\n",
                    "  /* Early times stand in the groups with an sdf_cond. */\n"
                    "  /* The reset arcs, and the derates of the clock-to-output and insertion arcs, were added after the "
                    "model was written, as the hand-off manifest records. */\n", 1)
pathlib.Path(arguments.output).write_text(text)
pathlib.Path(arguments.record).write_text(json.dumps(record, indent=1) + "\n")
print(f"{record['model']}: setup at " + ", ".join(
    f"{arc['port']} against {arc['related_pin']} {arc['rise_ps'][0]:.1f} to {arc['rise_ps'][-1]:.1f} ps rising"
    for arc in record["reset_arcs"])
      + f"; {counts['rising_edge']} clock-to-output and "
        f"{counts['min_clock_tree_path'] + counts['max_clock_tree_path']} insertion groups derated "
        f"late {factors['late']:g} and early {factors['early']:g}, arrivals "
      + ", ".join(f"{side} {value['lowest']:.4f} to {value['highest']:.4f}"
                  for side, value in record["derate"]["measured"].items()))
