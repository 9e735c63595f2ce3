#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or routed DEF.

Fill, taps and macros are left out of both counts. Exits 1 above the limit, and on a DEF whose COMPONENTS section
gives no cell, or holds a cell of neither flavor that is not left out.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
args = parser.parse_args()

left_out = re.compile(r"^(FILLER|TAPCELL|DECAP|fakeram|fakeregfile)")
counts = {"L": 0, "SL": 0}
others = {}
in_components = False
declared = None
for line in open(args.def_file):
    if line.startswith("COMPONENTS"):
        in_components = True
        declared = int(line.split()[1])
        seen = 0
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components or not line.lstrip().startswith("- "):
        continue
    seen += 1
    master = line.split()[2]
    if left_out.match(master):
        continue
    flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if flavor and flavor.group(1) in counts:
        counts[flavor.group(1)] += 1
    else:
        others[master] = others.get(master, 0) + 1

if declared is None or seen != declared:
    sys.exit(f"{args.def_file}: COMPONENTS declares {declared} cells and lists {seen}")
total = counts["L"] + counts["SL"]
if total == 0:
    sys.exit(f"{args.def_file}: no LVT or SLVT cell")
share = 100.0 * counts["SL"] / total
print(f"LVT   {counts['L']:7d} cells")
print(f"SLVT  {counts['SL']:7d} cells  {share:.1f}% of {total}, limit {args.limit:.1f}%")
failures = [f"{count} cells of {master}, neither LVT nor SLVT" for master, count in sorted(others.items())]
if share > args.limit:
    failures.append(f"SLVT share {share:.1f}% is above {args.limit:.1f}%")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS SLVT share within the limit")
