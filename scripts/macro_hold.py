#!/usr/bin/env python3
"""Worst hold slack at the SRAM macros' input pins, read from a sign-off run's timing tables."""

import argparse
import pathlib
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def worst_hold(table):
    macro_pins = set()
    holds = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "macro_pin":
            if len(fields) != 2:
                fail(f"{table}:{number}: cannot read the macro pin line")
            macro_pins.add(fields[1])
        elif fields[0] == "slack" and fields[1:3] == ["min", "hold"]:
            if len(fields) != 7:
                fail(f"{table}:{number}: cannot read the slack line")
            try:
                holds.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
            except ValueError:
                fail(f"{table}:{number}: cannot read the slack {fields[4]!r}")
    if not macro_pins:
        fail(f"{table} lists no macro pin")
    at_macros = [hold for hold in holds if hold[1] in macro_pins]
    if not at_macros:
        fail(f"{table} has no hold slack at a macro pin")
    return min(at_macros), len({hold[1] for hold in at_macros})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--limit", type=float, default=15.0, help="least hold slack in ps")
    arguments = parser.parse_args()

    failures = 0
    print(f"{'mode':<6} {'corner':<6} {'pins':>5} {'slack ps':>9}  endpoint  (startpoint)")
    for mode in arguments.modes:
        for corner in arguments.corners:
            table = pathlib.Path(arguments.timing) / mode / corner / "sta.tsv"
            if not table.is_file():
                fail(f"no timing table {table}")
            (slack, endpoint, startpoint), pins = worst_hold(table)
            print(f"{mode:<6} {corner:<6} {pins:>5} {slack:>9.1f}  {endpoint}  ({startpoint})")
            if slack < arguments.limit:
                failures += 1
    if failures:
        fail(f"{failures} of {len(arguments.modes) * len(arguments.corners)} mode and corner pairs below "
             f"{arguments.limit:g} ps of hold slack at the macro pins")
    print(f"PASS hold slack at every macro input pin at least {arguments.limit:g} ps")


if __name__ == "__main__":
    main()
