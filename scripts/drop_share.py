#!/usr/bin/env python3
"""Share of a case's pair slots that the drop rules drop, per region pair and overall, from the reference model."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import pfe_model as model  # noqa: E402
import tables as values  # noqa: E402

RULES = ["invalid", "self", "zero r2", "cutoff"]

parser = argparse.ArgumentParser()
parser.add_argument("case", help="a case folder with regs.hex and beats.hex")
arguments = parser.parse_args()
case = pathlib.Path(arguments.case)

# the engine set up as the bench sets it, and a second one that only frames the region pairs
engine = model.Engine()
framing = model.Engine()
try:
    writes = model.read_beats(case / "regs.hex")
    beats = model.read_beats(case / "beats.hex")
except (OSError, ValueError) as error:
    sys.exit(f"drop_share: {error}")
for word in writes:
    if not engine.apb_write(word >> 32, word & 0xFFFFFFFF):
        sys.exit(f"drop_share: the model refuses the register write {word:016x}")
if (engine.cutoff, engine.table_base) != (values.CUTOFF_SQUARE, values.TABLE_BASE):
    sys.exit(f"drop_share: the case sets cutoff {engine.cutoff} and table base {engine.table_base}, not the tables' "
             f"{values.CUTOFF_SQUARE} and {values.TABLE_BASE}")
for word in beats:
    engine.beat_word(word)
    framing.beat_word(word)
region_pairs = list(framing.loaded)
if not region_pairs or len(engine.kept_pairs) != len(region_pairs):
    sys.exit(f"drop_share: {len(region_pairs)} region pairs framed and {len(engine.kept_pairs)} evaluated")

# each dropped slot counted under the first rule that drops it
print(f"pair slots of {case}, cutoff square {engine.cutoff}, table base {engine.table_base}; "
      f"each dropped slot under the first rule that drops it")
print(f"{'region pair':<12}{'home':>6}{'neighbors':>11}{'slots':>8}{'kept':>8}{'kept %':>8}{'dropped %':>11}"
      + "".join(f"{rule:>9}" for rule in RULES))
totals = dict.fromkeys(["slots", "kept", *RULES], 0)
for index, (home, neighbors, self_region) in enumerate(region_pairs):
    counts = dict.fromkeys(["kept", *RULES], 0)
    neighbor_fields = [model.unpack_record(record) for record in neighbors]
    for i, record in enumerate(home):
        xi, yi, zi, _, valid_i = model.unpack_record(record)
        for j, (xj, yj, zj, _, valid_j) in enumerate(neighbor_fields):
            r2 = (xi - xj) ** 2 + (yi - yj) ** 2 + (zi - zj) ** 2
            if not (valid_i and valid_j):
                counts["invalid"] += 1
            elif self_region and j <= i:
                counts["self"] += 1
            elif r2 == 0:
                counts["zero r2"] += 1
            elif r2 >= engine.cutoff:
                counts["cutoff"] += 1
            else:
                counts["kept"] += 1
    if counts["kept"] != engine.kept_pairs[index]:
        sys.exit(f"drop_share: region pair {index} keeps {counts['kept']} slots by the rules and "
                 f"{engine.kept_pairs[index]} in the model")
    slots = len(home) * len(neighbors)
    for name, count in counts.items():
        totals[name] += count
    totals["slots"] += slots
    print(f"{index:<12}{len(home):6d}{len(neighbors):11d}{slots:8d}{counts['kept']:8d}"
          f"{100 * counts['kept'] / slots:8.2f}{100 * (slots - counts['kept']) / slots:11.2f}"
          + "".join(f"{counts[rule]:9d}" for rule in RULES))
print(f"{'all':<29}{totals['slots']:8d}{totals['kept']:8d}{100 * totals['kept'] / totals['slots']:8.2f}"
      f"{100 * (totals['slots'] - totals['kept']) / totals['slots']:11.2f}"
      + "".join(f"{totals[rule]:9d}" for rule in RULES))
