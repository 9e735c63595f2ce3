"""Writes the logic of the ECO as plain router commands: the registers that the patched copy's synthesis has and the
start database has not, and the fan-in cones of their data inputs and of the output ports whose driver changed, copied
from the patched copy's netlist. A cone ends at a register, port or macro that the start database has, by name, and is
joined there to that object's net in the database. Gate and net names of the cone are new; registers keep the names
that synthesis gave them."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
MACROS = ("fakeram", "fakeregfile")


def fail(message):
    print(f"cone: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name] = (master, dict(PIN.findall(pins)))
    if not instances:
        fail(f"no instances read from {path}")
    return ports, instances


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG"))


def is_output(master, pin):
    if master.startswith(MACROS):
        return pin.startswith(("rd_out", "r_data", "dout", "Q"))
    return pin in OUTPUT_PINS


def tcl_name(name):
    return name[1:] if name.startswith("\\") else name


# the database keeps the brackets of an escaped register name escaped, as the layout's import wrote them
def database_name(name):
    return tcl_name(name).replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--base", required=True, help="the start database's netlist")
    parser.add_argument("--prefix", default="eco_", help="prefix of the new gate and net names")
    parser.add_argument("--port-buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    synth_ports, synth = read_netlist(arguments.synth)
    base_ports, base = read_netlist(arguments.base)
    if set(synth_ports) - set(base_ports):
        fail("ports that the start database lacks: " + " ".join(sorted(set(synth_ports) - set(base_ports))))

    drivers = {}
    for name, (master, pins) in synth.items():
        for pin, net in pins.items():
            if net and is_output(master, pin):
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    # the layout replaces each large clock gate by copies, so only flops count here
    new_registers = sorted(name for name, (master, _) in synth.items()
                           if master.startswith("DFF") and name not in base)
    gone_registers = sorted(name for name, (master, _) in base.items()
                            if master.startswith(("DFF", "SDF")) and name not in synth)
    if gone_registers:
        fail("registers of the start database that synthesis no longer has: " + " ".join(gone_registers[:10]))
    if not new_registers:
        fail("no new register in the patched copy's netlist")

    # output ports whose driver is a tie cell in the start database and logic in the patched copy
    changed_ports = []
    for port, direction in sorted(synth_ports.items()):
        if direction != "output" or port not in drivers:
            continue
        # a constant reaches a port through the port buffer
        driver = drivers[port][0]
        while synth[driver][0].startswith("BUF") and synth[driver][1].get("A") in drivers:
            driver = drivers[synth[driver][1]["A"]][0]
        master = synth[driver][0]
        base_driver = [name for name, (base_master, pins) in base.items()
                       if base_master.startswith("TIE") and port in pins.values()]
        if base_driver and not master.startswith("TIE"):
            changed_ports.append((port, base_driver[0]))

    # fan-in cones, from the new registers' inputs and the changed ports back to what the database has
    cone = []
    seen = set()
    boundary = {}
    pending = []
    for name in new_registers:
        master, pins = synth[name]
        pending += [net for pin, net in pins.items() if pin == "D"]
    pending += [port for port, _ in changed_ports]
    while pending:
        net = pending.pop()
        if net in boundary or net in seen:
            continue
        if net in synth_ports and synth_ports[net] == "input":
            boundary[net] = ("port", net, "")
            continue
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = synth[name]
        if name in new_registers:
            seen.add(net)
            continue
        if is_register(master) or master.startswith(MACROS):
            if name not in base:
                fail(f"cone reaches {name}, which the start database lacks")
            boundary[net] = ("pin", name, pin)
            continue
        seen.add(net)
        cone.append(name)
        pending += [input_net for input_pin, input_net in pins.items() if not is_output(master, input_pin)]

    # names in the database
    net_names = {}
    number = 0
    for net in sorted(seen):
        if net in synth_ports:
            continue
        net_names[net] = f"{arguments.prefix}net_{number}"
        number += 1
    for name in new_registers:
        for pin, net in synth[name][1].items():
            if pin == "QN" and net not in net_names:
                net_names[net] = f"{arguments.prefix}net_{number}"
                number += 1
    gate_names = {name: f"{arguments.prefix}cell_{index}" for index, name in enumerate(sorted(cone))}

    lines = ["# generated by eco/cone.py from the patched copy's synthesized netlist: do not edit"]
    lines.append(f"set eco_registers {{{' '.join('{' + database_name(name) + '}' for name in new_registers)}}}")
    lines.append(f"set eco_cells {{{' '.join(gate_names[name] for name in sorted(cone))}}}")
    for net in sorted(net_names.values()):
        lines.append(f"make_net {net}")

    def database_net(net):
        if net in net_names:
            return f"{{{net_names[net]}}}"
        kind, name, pin = boundary[net]
        if kind == "port":
            return f"[eco_port_net {{{net}}}]"
        return f"[eco_pin_net {{{database_name(name)}}} {pin}]"

    for name in sorted(cone):
        master, pins = synth[name]
        lines.append(f"make_instance {gate_names[name]} {master}")
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            if net in synth_ports and is_output(master, pin):
                # a port is driven through a buffer of its own, as the layout gives its neighbors
                lines.append(f"eco_port_buffer {{{net}}} {gate_names[name]}/{pin} {arguments.port_buffer}")
                continue
            lines.append(f"connect_pin {database_net(net)} {gate_names[name]}/{pin}")
    for name in new_registers:
        master, pins = synth[name]
        if not master.startswith("DFFHQN"):
            fail(f"{name} is a {master}, which has no scan twin here")
        lines.append(f"eco_flop {{{database_name(name)}}} {arguments.scan_flop}")
        for pin in ("D", "QN"):
            lines.append(f"eco_flop_pin {{{database_name(name)}}} {pin} {database_net(pins[pin])}")
    for port, tie in changed_ports:
        lines.append(f"eco_remove_tie {{{tcl_name(tie)}}} {{{port}}}")

    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = {}
    for name in cone:
        masters[synth[name][0]] = masters.get(synth[name][0], 0) + 1
    summary = {
        "new_registers": [tcl_name(name) for name in new_registers],
        "cone_cells": len(cone),
        "cone_masters": dict(sorted(masters.items())),
        "port_buffers": len(changed_ports),
        "ties_removed": [tcl_name(tie) for _, tie in changed_ports],
        "changed_ports": [port for port, _ in changed_ports],
        "boundary": sorted(f"{kind} {tcl_name(name)} {pin}".strip() for kind, name, pin in boundary.values()),
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"cone: {len(new_registers)} new registers, {len(cone)} cone cells, {len(changed_ports)} port buffers, "
          f"{len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
