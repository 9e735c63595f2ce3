import random
from pathlib import Path

import pfe_model as model
import tables as values
from pfe_model import pack_record
from tables import ANGSTROM, ANION, CATION, PROBE

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

CENTER = 1 << 19
SPACING = 2.82
FIRST = 1
LAST = 2
SELF = 4


# register writes

def table_writes(tables):
    writes = []
    for table, entries in ((model.FUNCTION, tables.function), (model.SPECIES, tables.species),
                           (model.FRACTION, tables.fraction)):
        for entry, words in enumerate(entries):
            writes.append((model.WIN_SEL, table << 6 | entry))
            for w in range(8):
                writes.append((model.WIN_DATA + 4 * w, words[w] if w < len(words) else 0))
            writes.append((model.WIN_CMD, 1))
    return writes


def setup_writes(tables, cutoff=values.CUTOFF_SQUARE, table_base=values.TABLE_BASE):
    return table_writes(tables) + [
        (model.CUTOFF_LO, cutoff & 0xFFFFFFFF),
        (model.CUTOFF_HI, cutoff >> 32),
        (model.TABLE_BASE, table_base),
        (model.CTRL, 1),
    ]


# beats

def set_beats(records, first=False, self_flag=False):
    if len(records) % 2:
        raise ValueError("a set holds an even number of records")
    beats = []
    for b in range(len(records) // 2):
        flags = 0
        if b == 0 and first:
            flags |= FIRST | (SELF if self_flag else 0)
        if b == len(records) // 2 - 1:
            flags |= LAST
        beats.append(flags << 128 | records[2 * b + 1] << 64 | records[2 * b])
    return beats


def region_pair(home, neighbors, self_flag=False):
    return set_beats(home, first=True, self_flag=self_flag) + set_beats(neighbors)


def loose_beats(count, rng, flags=0):
    return [flags << 128 | random_record(rng) << 64 | random_record(rng) for _ in range(count)]


def random_record(rng):
    return pack_record(*(CENTER + rng.randrange(-40000, 40000) for _ in range(3)), rng.choice((CATION, ANION)))


# rock-salt geometry

def site_species(site):
    return CATION if sum(site) % 2 == 0 else ANION


class Crystal:
    def __init__(self, seed, jitter=0.12, probe_rate=0.0):
        self.rng = random.Random(seed)
        self.jitter = jitter
        self.probe_rate = probe_rate
        self.positions = {}

    def position(self, site):
        if site not in self.positions:
            offset = [self.rng.uniform(-self.jitter, self.jitter) for _ in range(3)]
            species = PROBE if self.rng.random() < self.probe_rate else site_species(site)
            self.positions[site] = ([SPACING * site[a] + offset[a] for a in range(3)], species)
        return self.positions[site]

    def record(self, site, valid=True):
        point, species = self.position(site)
        return pack_record(*(CENTER + round(p * ANGSTROM) for p in point), species, valid)

    def sites_by_distance(self, center, reach):
        span = range(-reach, reach + 1)
        base = [round(c / SPACING) for c in center]
        sites = [(base[0] + i, base[1] + j, base[2] + k) for i in span for j in span for k in span]

        def key(site):
            point = self.position(site)[0]
            gaps = [abs(point[a] - center[a]) for a in range(3)]
            return max(gaps), sum(g * g for g in gaps), site

        return sorted(sites, key=key)

    def region(self, center, home_count, neighbor_count, reach):
        ordered = self.sites_by_distance(center, reach)
        home = ordered[:home_count]
        neighbors = ordered[home_count:home_count + neighbor_count]
        self.rng.shuffle(home)
        self.rng.shuffle(neighbors)
        return [self.record(site) for site in home], [self.record(site) for site in neighbors]


# case assembly

class Case:
    def __init__(self, name, summary, lanes=2):
        self.name = name
        self.summary = summary
        self.lanes = lanes
        self.tables = model.default_tables()
        self.regs = setup_writes(self.tables)
        self.beats = []
        self.marks = []
        self.rewrite = None
        self.rewrite_after = None
        self.check_stall = True

    def evaluate(self):
        engine = model.Engine(self.lanes)
        for address, data in self.regs:
            assert engine.apb_write(address, data)
        for index, word in enumerate(self.beats):
            if index in self.marks:
                engine.core_reset()
                engine.apb_write(model.CTRL, 1)
            if index == self.rewrite_after:
                for address, data in self.rewrite:
                    assert engine.apb_write(address, data)
            engine.beat_word(word)
        self.engine = engine
        return engine

    def write(self, root=CASES):
        engine = self.evaluate()
        folder = Path(root) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("*.hex"):
            stale.unlink()
        write_hex(folder / "regs.hex", 64, [address << 32 | data for address, data in self.regs])
        write_hex(folder / "beats.hex", 132, self.beats)
        write_hex(folder / "expect.hex", 128, engine.records)
        status = engine.status_words()
        if not (self.check_stall and engine.stall_exact):
            status[0] = (1 << 64) - 1
        write_hex(folder / "status.hex", 64, status)
        if self.marks:
            write_hex(folder / "marks.hex", 64, self.marks)
        if self.rewrite:
            write_hex(folder / "rewrite.hex", 64, [address << 32 | data for address, data in self.rewrite])
            readback = []
            for table, count in ((model.FUNCTION, 64), (model.SPECIES, 64), (model.FRACTION, 32)):
                for entry in range(count):
                    words = engine.tables.read_entry(table, entry)
                    readback.append(sum(word << 32 * w for w, word in enumerate(words)))
            write_hex(folder / "readback.hex", 256, readback)
        (folder / "README").write_text(
            "%s Generated by model/gen_cases.py and not to be edited by hand.\n" % self.summary
        )
        print("%-13s %5d beats %6d records  status %s  kept pairs %s" % (
            self.name, len(self.beats), len(engine.records),
            " ".join("-" if s == (1 << 64) - 1 else str(s) for s in status), engine.kept_pairs))


def write_hex(path, width, entries):
    digits = (width + 3) // 4
    lines = [format(len(entries), "0%dx" % digits)]
    lines += [format(entry, "0%dx" % digits) for entry in entries]
    path.write_text("\n".join(lines) + "\n")


# cases

def workload():
    case = Case("workload", "Four full-size region pairs of a rock-salt crystal, for the throughput figures.")
    crystal = Crystal(seed=1)
    edge = SPACING * 5.0
    for corner in ((0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 0)):
        center = [edge * corner[a] + 0.37 * SPACING for a in range(3)]
        home, neighbors = crystal.region(center, 128, 512, reach=6)
        case.beats += region_pair(home, neighbors)
    return case


def tables_case():
    case = Case("tables", "Table window readback and a rewrite of one function table entry between two region pairs.")
    crystal = Crystal(seed=2)
    first = crystal.region([0.4, 0.3, 0.2], 16, 32, reach=3)
    second = crystal.region([3 * SPACING + 0.2, 0.4, 0.1], 16, 32, reach=3)
    case.beats = region_pair(*first) + region_pair(*second)
    case.rewrite_after = 24

    # choose the entry that most kept pairs of the second region pair use
    uses = [0] * 64
    home, neighbors = second
    for h in home:
        for n in neighbors:
            step = model.pair_trace(h, n, case.tables, values.CUTOFF_SQUARE, values.TABLE_BASE)
            if step["keep"]:
                uses[step["index"]] += 1
    entry = uses.index(max(uses))
    words = list(case.tables.function[entry])
    words[0] = model.float_bits(model.fp32_value(words[0]) * 1.25)
    case.rewrite = [(model.CTRL, 0), (model.WIN_SEL, model.FUNCTION << 6 | entry)]
    case.rewrite += [(model.WIN_DATA + 4 * w, words[w]) for w in range(8)]
    case.rewrite += [(model.WIN_CMD, 1), (model.CTRL, 1)]

    # the second region pair must see the rewritten entry
    before = Case("tables", "")
    before.beats = case.beats
    assert before.evaluate().records[48:] != case.evaluate().records[48:]
    return case


def backpressure():
    case = Case("backpressure", "Three medium region pairs for random throttling of both streams.")
    crystal = Crystal(seed=3, probe_rate=0.05)
    sizes = ((40, 100), (34, 120), (48, 88))
    for index, (home_count, neighbor_count) in enumerate(sizes):
        center = [SPACING * 4 * index + 0.3, 0.2, 0.45]
        case.beats += region_pair(*crystal.region(center, home_count, neighbor_count, reach=4))
    return case


def short_sets():
    case = Case("short_sets", "Region pairs with 2, 3, 4 and 5 neighbor beats for the stall rule.")
    crystal = Crystal(seed=4, probe_rate=0.1)
    for index, beats in enumerate((2, 3, 4, 5)):
        center = [SPACING * 3 * index + 0.3, 0.25, 0.1]
        case.beats += region_pair(*crystal.region(center, 6, 2 * beats, reach=2))
    return case


def self_region():
    case = Case("self_region", "A self-paired region of 40 records followed by a normal region pair.")
    crystal = Crystal(seed=5, probe_rate=0.05)
    home, _ = crystal.region([0.3, 0.2, 0.1], 40, 0, reach=3)
    case.beats = region_pair(home, home, self_flag=True)
    case.beats += region_pair(*crystal.region([4 * SPACING, 0.3, 0.2], 20, 40, reach=3))
    return case


def drops():
    case = Case("drops", "Drop rules, index clamps at both table ends, saturation and a one-beat neighbor set.")
    cutoff = 70000 ** 2 + 2
    assert cutoff > 1 << values.TABLE_BASE + 8
    case.regs = setup_writes(case.tables, cutoff=cutoff)
    crystal = Crystal(seed=6)

    def at(offset, species=CATION, valid=True):
        return pack_record(*(CENTER + o for o in offset), species, valid)

    near, _ = crystal.region([0.3, 0.2, 0.1], 6, 0, reach=2)
    _, around = crystal.region([0.3, 0.2, 0.1], 6, 8, reach=2)

    # nonzero neighbor sums to be overwritten by the next region pair
    case.beats += region_pair(near, around)

    # home 0 invalid, r2 = 0, an invalid neighbor, r2 below the table base, the cutoff square itself and just below
    home = [
        at((0, 0, 0), valid=False),
        at((0, 0, 0)),
        at((11500, 0, 0), ANION),
        at((0, 11600, 300)),
    ]
    neighbors = [
        at((0, 0, 0), ANION),
        at((3000, 500, 0), ANION),
        at((-11550, 200, -100), ANION, valid=False),
        at((-70000, -1, -1)),
        at((-70000, -1, 0)),
        at((-2000, -1500, 700)),
        at((-11550, 300, 200), ANION),
        at((0, -11500, -150), ANION),
    ]
    case.beats += region_pair(home, neighbors)

    # every pair at i = 0 and at the last j beyond the cutoff
    far = 80000
    home = [at((far, far, 0)), at((0, 0, 0), ANION), at((11500, 200, 0)), at((200, 11400, -300), ANION)]
    neighbors = [at((5700, 5800, 0)), at((11600, 11500, 0), ANION), at((-3000, 11500, 0)),
                 at((5700, -5900, 0), ANION), at((-far, -far, 0))]
    neighbors.append(at((-far, far, 0)))
    case.beats += region_pair(home, neighbors)

    # kept pairs between the table top and the cutoff clamp to entry 63
    home = [at((0, 0, 0)), at((0, 0, 500), ANION)]
    neighbors = [at((67000, 0, 0), ANION), at((0, 66500, 3000), CATION)]
    case.beats += region_pair(home, neighbors)

    # one neighbor beat
    case.beats += region_pair(near, around[:2])

    # probe pairs whose force saturates the conversion and both sums
    home = [at((0, 0, 0), PROBE), at((12000, 0, 0), PROBE), at((0, 12000, 0), PROBE), at((0, 0, 12000), PROBE)]
    neighbors = [at((-12000, 0, 0), PROBE), at((-11000, 0, 0), PROBE), at((-12000, 1000, 0), PROBE),
                 at((-12000, -1000, 0), PROBE)]
    case.beats += region_pair(home, neighbors)
    case.check_stall = False
    return case


def framing():
    case = Case("framing", "Discarded beats, abandoned region pairs and overrun of both sets.")
    crystal = Crystal(seed=7, probe_rate=0.05)
    rng = random.Random(17)

    def good(index, home_count=6, neighbor_count=8):
        center = [SPACING * 4 * index + 0.3, 0.2, 0.1]
        reach = 3 if home_count + neighbor_count < 300 else 5
        return crystal.region(center, home_count, neighbor_count, reach)

    # leading beats without part_first
    case.beats += loose_beats(2, rng)
    case.beats += loose_beats(1, rng, LAST | SELF)

    # a home set followed directly by a new part_first
    home, _ = good(0)
    case.beats += set_beats(home[:4], first=True)

    # part_first in the middle of a home set
    home, _ = good(1)
    case.beats += set_beats(home, first=True)[:2]

    # part_first in the middle of a neighbor set
    home, neighbors = good(2)
    case.beats += set_beats(home, first=True) + set_beats(neighbors)[:2]

    # a self region starts the first good region pair
    home, _ = good(3, 6, 0)
    case.beats += region_pair(home, home, self_flag=True)

    # beats without part_first after a complete region pair
    case.beats += loose_beats(1, rng, LAST)
    case.beats += loose_beats(1, rng)
    case.beats += region_pair(*good(4))

    # home set of 66 beats
    home, neighbors = good(5, 132, 8)
    case.beats += region_pair(home, neighbors)
    case.beats += region_pair(*good(6))

    # neighbor set of 258 beats
    home, neighbors = good(7, 2, 516)
    case.beats += region_pair(home, neighbors)
    case.beats += region_pair(*good(8))
    return case


def core_reset():
    case = Case("core_reset", "Core resets in a home set and in a neighbor set, then two good region pairs.")
    crystal = Crystal(seed=8, probe_rate=0.05)

    def region(index, home_count=8, neighbor_count=12):
        center = [SPACING * 4 * index + 0.3, 0.2, 0.1]
        return crystal.region(center, home_count, neighbor_count, reach=3)

    case.beats += region_pair(*region(0))

    # reset in the middle of a home set
    home, neighbors = region(1)
    beats = region_pair(home, neighbors)
    case.marks.append(len(case.beats) + 2)
    case.beats += beats

    # reset in the middle of a neighbor set
    home, neighbors = region(2)
    beats = region_pair(home, neighbors)
    case.marks.append(len(case.beats) + len(home) // 2 + 3)
    case.beats += beats

    case.beats += region_pair(*region(3))
    case.beats += region_pair(*region(4, 10, 16))
    return case


def lanes1():
    case = Case("lanes1", "One-lane build with one region pair of 32 home and 256 neighbor records.", lanes=1)
    crystal = Crystal(seed=9, probe_rate=0.02)
    case.beats = region_pair(*crystal.region([0.3, 0.2, 0.1], 32, 256, reach=5))
    return case


BUILDERS = (workload, tables_case, backpressure, short_sets, self_region, drops, framing, core_reset, lanes1)


def main():
    for build in BUILDERS:
        build().write()


if __name__ == "__main__":
    main()
