import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="timing model as the router wrote it")
parser.add_argument("--figures", required=True, help="reset figures of the model session")
parser.add_argument("--output", required=True)
parser.add_argument("--record", required=True)
arguments = parser.parse_args()

# figures
resets = {}
for number, line in enumerate(pathlib.Path(arguments.figures).read_text().splitlines(), 1):
    fields = line.split("\t")
    if fields[0] == "reset" and len(fields) == 6:
        port, clock, edge, slew, value = fields[1:]
        reset = resets.setdefault(port, {"clock": clock, "rise": {}, "fall": {}})
        if reset["clock"] != clock:
            sys.exit(f"{arguments.figures} line {number}: {port} ends at {clock} and {reset['clock']}")
        reset[edge][float(slew)] = float(value)
    else:
        sys.exit(f"{arguments.figures} line {number} not understood")
if not resets:
    sys.exit(f"{arguments.figures} holds no reset figures")

text = pathlib.Path(arguments.model).read_text()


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
record = {"model": pathlib.Path(arguments.output).name, "reset_arcs": []}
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


text = text.replace("  /* Early times stand in the groups with an sdf_cond. */\n",
                    "  /* Early times stand in the groups with an sdf_cond. */\n"
                    "  /* The reset arcs were added after the model was written, as the hand-off manifest records. */\n", 1)
pathlib.Path(arguments.output).write_text(text)
pathlib.Path(arguments.record).write_text(json.dumps(record, indent=1) + "\n")
print(f"{record['model']}: setup at " + ", ".join(
    f"{arc['port']} against {arc['related_pin']} {arc['rise_ps'][0]:.1f} to {arc['rise_ps'][-1]:.1f} ps rising"
    for arc in record["reset_arcs"]))
