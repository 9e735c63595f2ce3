"""Compares the endpoint slacks of two sign-off runs, the start's and the ECO's, in every mode, corner and check, and
lists each endpoint whose slack moved by more than the threshold, and the endpoints that only one run has."""

import argparse
import collections
import pathlib
import re
import sys


def read_slacks(folder):
    slacks = {}
    files = sorted(pathlib.Path(folder).glob("*/*/sta.tsv"))
    if not files:
        sys.exit(f"slack_moves: no timing tables under {folder}")
    for path in files:
        mode, corner = path.parts[-3], path.parts[-2]
        count = 0
        with open(path) as handle:
            for line in handle:
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 7:
                    sys.exit(f"slack_moves: {path}: unparsed line {line.strip()}")
                _, _, check, _, value, endpoint, startpoint = fields[:7]
                key = (mode, corner, check, endpoint)
                slacks[key] = min(slacks.get(key, float(value)), float(value))
                count += 1
        if count == 0:
            sys.exit(f"slack_moves: {path} has no slack lines")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="timing folder of the start's sign-off run")
    parser.add_argument("--eco", required=True, help="timing folder of the ECO's sign-off run")
    parser.add_argument("--threshold-ps", type=float, default=5.0)
    parser.add_argument("--new", nargs="*", default=[], help="prefixes of the ECO's own endpoints")
    arguments = parser.parse_args()

    start = read_slacks(arguments.start)
    eco = read_slacks(arguments.eco)
    moved = []
    for key in sorted(set(start) & set(eco)):
        delta = (eco[key] - start[key]) * 1000
        if abs(delta) > arguments.threshold_ps:
            moved.append((key, start[key], eco[key], delta))
    only_eco = sorted(set(eco) - set(start))
    only_start = sorted(set(start) - set(eco))

    def own(endpoint):
        return any(endpoint.startswith(prefix) for prefix in arguments.new)

    print(f"endpoints compared: {len(set(start) & set(eco))}, moved by more than {arguments.threshold_ps:g} ps: "
          f"{len(moved)} ({sum(1 for key, *_ in moved if not own(key[3]))} outside the ECO's own endpoints)")
    # moves outside the ECO's own endpoints, by register or port bus
    groups = collections.defaultdict(list)
    for (mode, corner, check, endpoint), before, after, delta in moved:
        if not own(endpoint):
            stem = re.sub(r"\[\d+\]", "[*]", endpoint.split("$")[0])
            groups[(mode, corner, check, stem)].append((after, delta))
    for (mode, corner, check, stem), values in sorted(groups.items()):
        print(f"group {mode} {corner} {check} {stem}: {len(values)} endpoints, moved "
              f"{min(d for _, d in values):+.1f} to {max(d for _, d in values):+.1f} ps, "
              f"worst after {min(a for a, _ in values) * 1000:.1f} ps")
    for (mode, corner, check, endpoint), before, after, delta in moved:
        print(f"moved {mode} {corner} {check} {endpoint} {before * 1000:.1f} -> {after * 1000:.1f} ps ({delta:+.1f})"
              + ("" if own(endpoint) else "  outside"))
    for mode, corner, check, endpoint in only_eco:
        print(f"new   {mode} {corner} {check} {endpoint} {eco[(mode, corner, check, endpoint)] * 1000:.1f} ps"
              + ("" if own(endpoint) else "  outside"))
    for mode, corner, check, endpoint in only_start:
        print(f"gone  {mode} {corner} {check} {endpoint} {start[(mode, corner, check, endpoint)] * 1000:.1f} ps")
    for check in ("setup", "hold"):
        for name, table in (("start", start), ("eco", eco)):
            values = [value for key, value in table.items() if key[2] == check]
            print(f"worst {check} {name} {min(values) * 1000:.1f} ps" if values else f"worst {check} {name} none")


if __name__ == "__main__":
    main()
