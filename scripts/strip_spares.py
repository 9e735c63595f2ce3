#!/usr/bin/env python3
"""Copy of a layout netlist without its spare cells, for the equivalence check against synthesis.

Synthesis has no spare cells, and the check pairs registers one to one. A spare may drive only other spares and the
scan input of the next flop on its chain, which scan_en at 0 leaves unread; those scan inputs are tied low in the
copy. Any other load of a spare fails the copy. The spares that a metal-only change put to use stay, each used flop
under the name of the register that it holds in the changed design's synthesis.
"""
import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"QN", "Q", "GCLK", "Y", "H", "L"}


def statements(text):
    start = 0
    for match in re.finditer(r";\s*\n", text):
        yield text[start:match.end()]
        start = match.end()
    yield text[start:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="the spares that a change used, as its tap record lists them")
    parser.add_argument("--synth", help="the changed design's synthesized netlist, for the used flops' names")
    arguments = parser.parse_args()

    used = set()
    renamed = {}
    if arguments.used:
        if not arguments.synth:
            sys.exit("strip_spares: --used needs --synth")
        record = json.load(open(arguments.used))
        used = set(record["spares"].values())
        synthesized = set(name.lstrip("\\") for name in re.findall(r"^\s*\S+\s+(\\\S+|\w+)\s*\(",
                                                                     open(arguments.synth).read(), re.M))
        for register, spare in record["registers"].items():
            names = [name for name in synthesized if name.startswith(register + "$")]
            if len(names) != 1:
                sys.exit(f"strip_spares: {len(names)} registers named {register} in {arguments.synth}")
            renamed[spare] = names[0]

    text = open(arguments.netlist).read()
    parts = list(statements(text))
    spare_outputs = set()
    used_outputs = {}
    spares = 0
    for part in parts:
        match = INSTANCE.match(part)
        name = match.group(2).strip().lstrip("\\") if match else ""
        if match and name.startswith(arguments.prefix):
            spares += 1
            for pin, net in PIN.findall(match.group(3)):
                if pin in OUTPUTS and net.strip():
                    if name in used:
                        used_outputs[name] = net.strip()
                    else:
                        spare_outputs.add(net.strip())
    if spares == 0:
        sys.exit(f"strip_spares: no cell named {arguments.prefix}* in {arguments.netlist}")
    missing = sorted(used - set(used_outputs))
    if missing:
        sys.exit("strip_spares: listed as used but with no output in the netlist: " + ", ".join(missing[:10]))
    loads = {}
    for part in parts:
        match = INSTANCE.match(part)
        if match:
            for pin, net in PIN.findall(match.group(3)):
                if pin not in OUTPUTS:
                    loads[net.strip()] = loads.get(net.strip(), 0) + 1
    unloaded = sorted(name for name, net in used_outputs.items() if not loads.get(net))
    if unloaded:
        sys.exit("strip_spares: listed as used but driving nothing: " + ", ".join(unloaded[:10]))

    # buffers and inverters on a spare's output, such as hold buffers on a scan link, go with it
    buffers = {}
    for part in parts:
        match = INSTANCE.match(part)
        if match and re.match(r"(BUF|INV|HB)", match.group(1)):
            pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
            if "A" in pins and "Y" in pins:
                buffers.setdefault(pins["A"], []).append((match.group(2).strip(), pins["Y"]))
    removed = set()
    pending = list(spare_outputs)
    while pending:
        net = pending.pop()
        for name, output in buffers.get(net, []):
            if name not in removed:
                removed.add(name)
                spare_outputs.add(output)
                pending.append(output)

    kept = []
    tied = 0
    bad = []
    for part in parts:
        match = INSTANCE.match(part)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            kept.append(part)
            continue
        name = match.group(2).strip()
        bare = name.lstrip("\\")
        if bare not in used and (bare.startswith(arguments.prefix) or name in removed):
            continue

        def tie(pin_match):
            nonlocal tied
            pin, net = pin_match.group(1), pin_match.group(2).strip()
            if net not in spare_outputs:
                return pin_match.group(0)
            if pin != "SI":
                bad.append(f"{name}/{pin} on {net}")
                return pin_match.group(0)
            tied += 1
            return f".{pin}(1'b0)"

        part = part[:match.start(3)] + PIN.sub(tie, match.group(3)) + part[match.end(3):]
        if bare in renamed:
            part = part[:match.start(2)] + "\\" + renamed[bare] + " " + part[match.end(2):]
        kept.append(part)
    for line in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        if line.group(2) in spare_outputs:
            bad.append(f"assign {line.group(1)} from {line.group(2)}")
    if bad:
        sys.exit("strip_spares: spare outputs reach more than scan inputs: " + ", ".join(bad[:10]))

    with open(arguments.output, "w") as output:
        output.write("".join(kept))
    print(f"strip_spares: {spares - len(used)} spare cells and {len(removed)} buffers behind them taken out, {tied} scan "
          f"inputs that they drove tied low, {len(used)} used spares kept and {len(renamed)} of them renamed")


if __name__ == "__main__":
    main()
