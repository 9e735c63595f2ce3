#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^(){}]*|\{[^{}]*\})\)")
FLOP = re.compile(r"^S?DF")
KIT_NAME = re.compile(r"_ASAP7_75t_(L|SL)$")
CHAIN_LINE = re.compile(r"^scan chain +(\d+) +domain +(\w+) +length +(\d+) +measured +(\d+|none) +"
                        r"polarity +(direct|inverted|none) +expected +(direct|inverted) +(pass|FAIL)( +\d+ matches)?$")
SUMMARY_LINE = re.compile(r"^scan: (\d+) passed, (\d+) failed$")
MISS_LINE = re.compile(r"^scan chain +\d+ first miss at shift \d+: scan_out [01xz], expected [01]$")
SCAN_PREFIX = "scan"


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def read_instances(text):
    start = text.find(");", text.find("module pfe"))
    if start < 0:
        fail("no module pfe in the netlist")
    instances = []
    for match in INSTANCE.finditer(text, start):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "module"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        instances.append((cell, name, pins, match.span(3)))
    return instances


def read_report(path):
    chains = []
    for line in read_text(path).splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line}")
        chains.append((int(fields[0]), fields[1], int(fields[2])))
    if [chain for chain, _, _ in chains] != list(range(len(chains))) or not chains:
        fail(f"{path} does not list chains 0 to N in order")
    return chains


# cell models
# the kit ships its models under the RVT names only, and the LVT and SLVT cells share their function, so each cell
# the netlist uses is copied from its RVT model under the netlist's name. Cells that the project models itself
# (sim/*.sv) and the macros are left to those files.
def write_cells(arguments):
    text = read_text(arguments.netlist)
    used = sorted({cell for cell, _, _, _ in read_instances(text)})
    project = set()
    for path in arguments.models:
        project.update(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))

    kit_files = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*.v")))
    if not kit_files:
        fail(f"no cell models in {arguments.kit}")
    modules = {}
    primitives = {}
    for path in kit_files:
        kit_text = read_text(path)
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", kit_text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", kit_text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))

    output = []
    missing = []
    flops = 0
    for cell in used:
        if cell in project:
            continue
        if not KIT_NAME.search(cell):
            missing.append(cell)
            continue
        model = modules.get(KIT_NAME.sub("_ASAP7_75t_R", cell))
        if model is None:
            missing.append(cell)
            continue
        model = model.replace(KIT_NAME.sub("_ASAP7_75t_R", cell), cell, 1)

        # with every path delay off, the clock tree's buffers cost only delta cycles, and a flop on a shorter
        # branch could change its output before a flop on a longer one samples it. Each flop output therefore
        # lags by a picosecond, which all clock branches meet.
        if "altos_dff" in model:
            model, count = re.subn(r"^(\s*)buf \((Q|QN), ", r"\1buf #0.001 (\2, ", model, flags=re.M)
            if count != 1:
                fail(f"no single output buffer in the model of {cell}")
            flops += 1
        output.append(model + "\n")
    if missing:
        fail("no model for " + " ".join(missing))
    used_primitives = [text for name, text in primitives.items() if re.search(rf"\b{name} \(", "".join(output))]
    output = ["`timescale 1ns/1ps", "`celldefine", ""] + [text + "\n" for text in used_primitives] + output
    output.append("`endcelldefine")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"{len(used)} cells in the netlist, {flops} flop models written to {arguments.output}")


# chain lengths as plusargs
# the shift run proves each chain's length, so lengths that add up to the netlist's flops leave no flop off a chain
def write_plusargs(arguments):
    chains = read_report(arguments.report)
    flops = sum(1 for cell, _, _, _ in read_instances(read_text(arguments.netlist)) if FLOP.match(cell))
    stages = sum(length for _, _, length in chains)
    print(f"{len(chains)} chains of {stages} flops in the report, {flops} flops in the netlist")
    if stages != flops:
        fail("the chains do not hold every flop of the netlist")

    lines = []
    for chain, domain, length in chains:
        lines.append(f"+length{chain}={length}")
        lines.append(f"+domain{chain}={domain}")
    lines.append(f"+chains={len(chains)}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# chain order, traced back from each scan output through buffers and inverters
def trace_chain(instances, chain):
    drivers = {}
    for index, (cell, _, pins, _) in enumerate(instances):
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = index
    flops = []
    seen = set()
    net = f"scan_out[{chain}]"
    while not net.startswith("scan_in["):
        if net in seen:
            fail(f"chain {chain} loops at {net}")
        seen.add(net)
        if net not in drivers:
            fail(f"chain {chain} has no driver on {net}")
        index = drivers[net]
        cell, name, pins, _ = instances[index]
        if cell.startswith("SDFH"):
            flops.append(index)
            net = pins["SI"]
        elif re.match(r"(CK)?(BUF|INV|HB)", cell):
            net = pins["A"]
        else:
            fail(f"chain {chain} runs into {cell} {name}")
    if net != f"scan_in[{chain}]":
        fail(f"chain {chain} starts at {net}")
    flops.reverse()
    return flops


# a copy of the netlist with the scan input of the middle flop of one chain tied to another net
#   skip:  its predecessor's scan input, so that the chain loses a stage
#   cross: the output of the middle flop of another chain
#   tie:   a tie-low cell's output
def write_broken(arguments):
    text = read_text(arguments.netlist)
    instances = read_instances(text)
    chain = trace_chain(instances, arguments.chain)
    middle = len(chain) // 2
    cell, name, pins, span = instances[chain[middle]]
    if arguments.mode == "skip":
        new_net = instances[chain[middle - 1]][2]["SI"]
    elif arguments.mode == "cross":
        other = trace_chain(instances, arguments.other)
        new_net = instances[other[len(other) // 2]][2]["QN"]
    else:
        ties = [tie_pins["L"] for tie_cell, _, tie_pins, _ in instances if tie_cell.startswith("TIELO")]
        if not ties:
            fail("no tie-low cell in the netlist")
        new_net = ties[0]

    connections = text[span[0]:span[1]]
    changed, count = re.subn(r"\.SI\([^()]*\)", f".SI({new_net})", connections)
    if count != 1:
        fail(f"no single SI pin on {name}")
    with open(arguments.output, "w") as handle:
        handle.write(text[:span[0]] + changed + text[span[1]:])
    flop_name = name.lstrip("\\")
    print(f"chain {arguments.chain}, flop {middle + 1} of {len(chain)} ({flop_name}): SI {pins['SI']} -> {new_net}")


# verdict on a run's log
# every line of the bench (those that start with "scan") must parse, and every chain of the report must appear once
# with its domain and length. The summary must agree with the chain lines. A passing run prints nothing else, while
# a failing one also carries the simulator's own report of the bench's fatal end.
def judge(arguments):
    chains = read_report(arguments.report)
    lines = read_text(arguments.log).splitlines()
    status = read_text(arguments.status).strip()
    expected = [] if arguments.expect_fail is None else [arguments.expect_fail]

    results = {}
    summary = None
    problems = []
    others = []
    for line in lines:
        if not line.startswith(SCAN_PREFIX):
            others.append(line)
            continue
        print(line)
        chain_match = CHAIN_LINE.match(line)
        summary_match = SUMMARY_LINE.match(line)
        if chain_match:
            chain = int(chain_match.group(1))
            if chain in results:
                problems.append(f"chain {chain} reported twice")
            results[chain] = chain_match
        elif summary_match:
            if summary is not None:
                problems.append("two summary lines")
            summary = (int(summary_match.group(1)), int(summary_match.group(2)))
        elif not MISS_LINE.match(line):
            problems.append(f"unparsed line: {line}")
    if not expected:
        problems += [f"unparsed line: {line}" for line in others]

    failed = []
    for chain, domain, length in chains:
        result = results.pop(chain, None)
        if result is None:
            problems.append(f"chain {chain} not reported")
            continue
        if result.group(2) != domain or int(result.group(3)) != length:
            problems.append(f"chain {chain} reported as {result.group(2)} {result.group(3)}, "
                            f"the report has {domain} {length}")
        if result.group(7) != "pass":
            failed.append(chain)
    for chain in sorted(results):
        problems.append(f"chain {chain} is not in the report")
    if summary is None:
        problems.append("no summary line")
    elif summary != (len(chains) - len(failed), len(failed)):
        problems.append(f"summary of {summary[0]} passed, {summary[1]} failed disagrees with the chain lines")

    if failed != expected:
        problems.append("failing chains: " + (" ".join(map(str, failed)) or "none")
                        + ", expected: " + (" ".join(map(str, expected)) or "none"))
    if expected and status == "0":
        problems.append("the simulation exited 0 on a netlist with a broken chain")
    if not expected and status != "0":
        problems.append(f"the simulation exited with {status}")

    for problem in problems:
        print(f"scan_shift: {problem}")
    if problems:
        sys.exit(1)
    if expected:
        print(f"scan_shift: chain {arguments.expect_fail} fails and every other chain passes, as it should")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cells")
    command.add_argument("--netlist", required=True)
    command.add_argument("--kit", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("models", nargs="*")
    command.set_defaults(run=write_cells)

    command = commands.add_parser("plusargs")
    command.add_argument("--report", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=write_plusargs)

    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chain", type=int, default=7)
    command.add_argument("--mode", choices=("skip", "cross", "tie"), default="skip")
    command.add_argument("--other", type=int, default=8)
    command.add_argument("--output", required=True)
    command.set_defaults(run=write_broken)

    command = commands.add_parser("judge")
    command.add_argument("--report", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", required=True)
    command.add_argument("--expect-fail", type=int)
    command.set_defaults(run=judge)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
