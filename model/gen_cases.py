import math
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
        self.pause_pairs = None
        self.clear_after_pairs = False
        self.pair_words = None

    def evaluate(self, beats=None):
        engine = model.Engine(self.lanes)
        for address, data in self.regs:
            assert engine.apb_write(address, data)
        for index, word in enumerate(self.beats if beats is None else beats):
            if index in self.marks:
                engine.core_reset()
                engine.apb_write(model.CTRL, 1)
            if index == self.rewrite_after:
                for address, data in self.rewrite:
                    assert engine.apb_write(address, data)
            started = len(engine.kept_pairs)
            engine.beat_word(word)
            if self.clear_after_pairs and len(engine.kept_pairs) > started:
                engine.apb_write(model.STATUS, model.OVERRUN | model.SATURATED)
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
        if self.pause_pairs:
            write_hex(folder / "pause.hex", 64, self.pause_words())
        if self.pair_words:
            write_hex(folder / "saturated.hex", 64, self.pair_words)
        (folder / "README").write_text(
            "%s Generated by model/gen_cases.py and not to be edited by hand.\n" % self.summary
        )
        kept = engine.kept_pairs
        if len(kept) > 8:
            kept = "%d over %d region pairs" % (sum(kept), len(kept))
        saturated = sum(bool(sites) for sites in engine.saturation)
        print("%-16s %5d beats %6d records  status %s  kept pairs %s  saturated in %d of %d" % (
            self.name, len(self.beats), len(engine.records),
            " ".join("-" if s == (1 << 64) - 1 else str(s) for s in status), kept, saturated,
            len(engine.saturation)))


    # beats and records up to the end of the first pause_pairs region pairs, and STALL_COUNT there
    def pause_words(self):
        ends = [index + 1 for index, word in enumerate(self.beats) if word >> 129 & 1]
        beats = ends[2 * self.pause_pairs - 1]
        engine = self.evaluate(self.beats[:beats])
        assert engine.stall_exact and not engine.loaded
        return [beats, len(engine.records), engine.counters["stall"]]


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
    case = Case("backpressure", "Three medium region pairs and a full home set over four neighbor beats, for "
                "random throttling of both streams.")
    crystal = Crystal(seed=3, probe_rate=0.05)
    sizes = ((40, 100), (34, 120), (48, 88))
    for index, (home_count, neighbor_count) in enumerate(sizes):
        center = [SPACING * 4 * index + 0.3, 0.2, 0.45]
        case.beats += region_pair(*crystal.region(center, home_count, neighbor_count, reach=4))

    # a home record every four cycles fills the output FIFO while force_ready is low, so the issue must wait for credits
    center = [SPACING * 12 + 0.3, 0.2, 0.45]
    case.beats += region_pair(*crystal.region(center, 128, 8, reach=3))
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

    # part_first where the last neighbor beat is due, while the region pair ahead still runs
    home, neighbors = good(9, 6, 10)
    case.beats += set_beats(home, first=True) + set_beats(neighbors)[:-1]
    case.beats += region_pair(*good(10))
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
    case = Case("lanes1", "One-lane build with region pairs of 32 home and 256 neighbor records, of 2 home and 260 "
                "neighbor records, 4 past the one-lane capacity, of 4 probe records each whose forces saturate, and "
                "of 6 home and 6 neighbor records.", lanes=1)
    crystal = Crystal(seed=9, probe_rate=0.02)
    case.beats = region_pair(*crystal.region([0.3, 0.2, 0.1], 32, 256, reach=5))
    case.beats += region_pair(*crystal.region([4 * SPACING + 0.3, 0.2, 0.1], 2, 260, reach=5))
    home = [pack_record(CENTER + offset, CENTER, CENTER, PROBE) for offset in (0, 12000, 24000, 36000)]
    neighbors = [pack_record(CENTER - offset, CENTER + 1000, CENTER, PROBE) for offset in (12000, 11000, 13000, 12500)]
    case.beats += region_pair(home, neighbors)
    case.beats += region_pair(*crystal.region([8 * SPACING + 0.3, 0.2, 0.1], 6, 6, reach=2))
    engine = case.evaluate()
    assert engine.saturation[2] == model.FORCE_SITE | model.NEIGHBOR_SITE | model.HOME_SITE
    assert not any(engine.saturation[:2] + engine.saturation[3:])
    return case


def last_reset():
    case = Case("last_reset", "A region pair whose last record meets core resets swept over the output FIFO and "
                "stage, and the region pair that follows each reset.")
    crystal = Crystal(seed=12, probe_rate=0.05)
    first = crystal.region([0.3, 0.2, 0.1], 4, 8, reach=2)
    second = crystal.region([4 * SPACING + 0.3, 0.2, 0.1], 6, 10, reach=2)
    case.beats = region_pair(*first) + region_pair(*second)

    # the bench holds every record of the first region pair in the output FIFO and stage, 16 and 2 entries, and
    # tells them apart by their forces
    count = len(first[0]) + len(first[1])
    assert count <= 16 + 2
    assert all(model.unpack_force(record)[:3] != (0, 0, 0) for record in case.evaluate().records[:count])
    return case


def stall_saturation():
    case = Case("stall_saturation", "259 region pairs of 128 home records over two neighbor beats, whose stalls take "
                "STALL_COUNT to 0xFFFC after 258 region pairs and hold it at 0xFFFF at the end.")

    # no table load: every neighbor lies beyond the cutoff, so every pair is dropped whatever the tables hold
    case.regs = [(model.CTRL, 0), (model.CUTOFF_LO, values.CUTOFF_SQUARE & 0xFFFFFFFF),
                 (model.CUTOFF_HI, values.CUTOFF_SQUARE >> 32), (model.TABLE_BASE, values.TABLE_BASE)]
    case.regs += [(address, 1) for address in model.COUNTERS]
    case.regs += [(model.CTRL, 1)]
    rng = random.Random(11)
    reach = 40000
    far = 3 * reach
    assert (far - reach) ** 2 > values.CUTOFF_SQUARE

    # two beats give two stall cycles after every home record but the last, 254 a region pair
    pairs = 259
    for _ in range(pairs):
        home = [pack_record(*(CENTER + rng.randrange(-reach, reach) for _ in range(3)), rng.choice((CATION, ANION)))
                for _ in range(128)]
        neighbors = [pack_record(CENTER + rng.choice((-far, far)), *(CENTER + rng.randrange(-reach, reach)
                                                                     for _ in range(2)), rng.choice((CATION, ANION)))
                     for _ in range(4)]
        case.beats += region_pair(home, neighbors)
    case.pause_pairs = pairs - 1
    engine = case.evaluate()
    assert engine.counters["stall"] == 0xFFFF and engine.kept_pairs == [0] * pairs
    assert case.pause_words()[2] == (pairs - 1) * 254 < 0xFFFF < pairs * 254
    return case


# saturation

# Every (1, 1) pair has a force over r of exactly 4096 and every other pair 0, so a component is 4096 times its
# difference: 2^31 + 4096 at SATURATING, 2^31 at EXACT and 2^31 - 4096 at BELOW_SATURATING.
SATURATION_CODE = 1
SATURATING = (1 << 19) + 1
EXACT = 1 << 19
BELOW_SATURATING = (1 << 19) - 1
SATURATION_HIGH = (1 << 20) - 5000
SATURATION_LOW = 5000
SATURATION_REST = 300000
OVERRAN = 1 << 8


def saturation_tables():
    tables = model.Tables([[power(1.0, 0)] + [0] * 7 for _ in range(64)], None, values.fraction_table())
    tables.species[SATURATION_CODE << 3 | SATURATION_CODE][0] = power(1.0, 12)
    return tables


def point(axis, value, second=None):
    coordinates = [SATURATION_REST] * 3
    coordinates[axis] = value
    if second:
        coordinates[second[0]] = second[1]
    return pack_record(*coordinates, SATURATION_CODE)


UNUSED = pack_record(0, 0, 0, SATURATION_CODE, valid=False)


def lane_slots(lane, record, beats):
    neighbors = [UNUSED] * (2 * beats)
    neighbors[lane] = record
    return neighbors


def force_alone(lane, axis, sign, difference=SATURATING):
    # a negative component at i = 0 would also clamp the neighbor sum, so it comes at i = 1 over a small positive one
    if sign > 0:
        home = [point(axis, SATURATION_HIGH), UNUSED]
        neighbor = point(axis, SATURATION_HIGH - difference)
    else:
        neighbor = point(axis, SATURATION_HIGH - 1000)
        home = [point(axis, SATURATION_HIGH), point(axis, SATURATION_HIGH - 1000 - difference)]
    return home, lane_slots(lane, neighbor, 2)


def neighbor_alone(lane, axis, sign, forwarded):
    # one neighbor beat forwards the sum from the slot before, two read it back from the file
    start = SATURATION_HIGH if sign > 0 else SATURATION_LOW
    home = [point(axis, start)] * 2
    neighbor = point(axis, start - sign * BELOW_SATURATING)
    return home, lane_slots(lane, neighbor, 1 if forwarded else 2)


def home_alone(axis, sign, unused_homes=1):
    start = SATURATION_HIGH if sign > 0 else SATURATION_LOW
    neighbor = point(axis, start - sign * BELOW_SATURATING)
    return [point(axis, start)] + [UNUSED] * unused_homes, [neighbor, neighbor]


def saturation():
    case = Case("saturation", "Region pairs that clamp a force at one site each, in each lane and on each axis, both "
                "lanes at once, a component of exactly -2^31, a home sum that leaves the range and returns, an "
                "overrun, and a region pair that clamps on every slot.")
    case.tables = saturation_tables()
    case.regs = [(model.CTRL, 0), (model.STATUS, model.OVERRUN | model.SATURATED)]
    case.regs += setup_writes(case.tables, cutoff=WIDEST_CUTOFF, table_base=EXTREME_BASE)
    case.clear_after_pairs = True
    force = model.FORCE_SITE
    neighbor = model.NEIGHBOR_SITE
    x, y, z = range(3)

    # the first region pair has a single clamp, on its last kept slot in lane 0
    pairs = [(force_alone(0, x, 1), force)]

    # partial home sums beyond the range that end within it, and components of exponent 157 both ways
    middle = BELOW_SATURATING
    home = [point(x, middle), UNUSED]
    neighbors = [point(x, 0), point(x, 0), point(x, 2 * middle), UNUSED]
    pairs.append(((home, neighbors), 0))

    for lane, axis, sign in ((1, x, -1), (0, y, -1), (1, y, 1), (0, z, 1), (1, z, -1)):
        pairs.append((force_alone(lane, axis, sign), force << lane))
    for lane, axis, sign, forwarded in ((0, x, 1, False), (1, x, -1, True), (0, y, -1, True), (1, y, 1, False),
                                        (0, z, 1, False), (1, z, -1, True)):
        pairs.append((neighbor_alone(lane, axis, sign, forwarded), neighbor << lane))
    for axis, sign in ((x, 1), (y, -1), (z, 1)):
        pairs.append((home_alone(axis, sign), model.HOME_SITE))

    # both lanes in one slot, on different axes so that no sum clamps with them
    high = SATURATION_HIGH
    home = [point(x, high, (y, high)), UNUSED]
    neighbors = [point(x, high - SATURATING, (y, high)), point(x, high, (y, high - SATURATING))]
    pairs.append(((home, neighbors), force | force << 1))
    home = [point(x, high, (y, high))] * 2
    neighbors = [point(x, high - BELOW_SATURATING, (y, high)), point(x, high, (y, high - BELOW_SATURATING))]
    pairs.append(((home, neighbors), neighbor | neighbor << 1))

    pairs.append((force_alone(1, z, -1, EXACT), force << 1))
    pairs.append((home_alone(x, 1, 2 * model.HOME_BEATS + 1), model.HOME_SITE | OVERRAN))
    pairs.append((([point(x, high)] * 8, [point(x, high - SATURATING)] * 64), 0x1F))

    words = []
    for (home, neighbors), intended in pairs:
        beats = region_pair(home, neighbors)
        case.beats += beats
        alone = Case(case.name, "")
        alone.tables = case.tables
        alone.regs = case.regs
        alone.beats = beats
        engine = alone.evaluate()
        word = engine.saturation[0] | OVERRAN * engine.overrun
        assert word == intended, (len(words), hex(word), hex(intended))
        words.append(word)
    case.pair_words = words

    # the exact component and the steps just below the threshold
    fields = set()
    exact = 0
    for (home, neighbors), _ in pairs:
        for i, h in enumerate(home):
            for j, n in enumerate(neighbors):
                step = model.pair_trace(h, n, case.tables, WIDEST_CUTOFF, EXTREME_BASE, False, i, j)
                if step["keep"]:
                    components = [step[name] for name in ("fx_fp", "fy_fp", "fz_fp")]
                    exact += components.count(0xCF000000)
                    fields |= {word >> 23 & 0xFF for word in components}
    assert exact == 1 and {model.SATURATED_FIELD - 1, model.SATURATED_FIELD} <= fields
    return case


# extremes

LARGEST = (1 << 20) - 1
WIDEST_CUTOFF = (1 << 42) - 1
EXTREME_BASE = 24
FUNCTION_WORDS = ("C0", "C1", "D0", "D1", "R0", "R1", "Q0", "Q1")
SPECIES_WORDS = ("QQ", "AR", "K", "C6", "FS")
FRACTION_BITS_ENTRIES = [8 * binade + 1 for binade in range(8)]

# Special fraction segments start here, and no other pair may reach them, since an exponent-255 F0 or F1 would
# drive its repulsion term to the top of the range.
SPECIAL_SEGMENT = 26


def word_255(index):
    mantissas = (0x000000, 0x400000, 0x000001, 0x7FFFFF, 0x2AAAAA, 0x555555, 0x123456, 0x6EDCBA)
    return (index & 1) << 31 | 0xFF << 23 | mantissas[index % 8]


def subnormal_word(index):
    # the odd positions hold a change word, which only survives the fraction multiply with a large mantissa
    mantissas = (0x000001, 0x7FFFFF, 0x400000, 0x6ABCDE, 0x1FFFFF, 0x7C0001, 0x0F0F0F, 0x700000)
    return (index >> 1 & 1) << 31 | mantissas[index % 8]


def power(scale, exponent):
    return model.float_bits(math.ldexp(scale, exponent))


def offset_in(rng, low, high):
    while True:
        start = rng.randrange(low, high)
        radius = math.isqrt(start)
        dy = rng.randrange(radius // 2 + 1)
        dz = rng.randrange(radius // 3 + 1)
        dx = math.isqrt(start - dy * dy - dz * dz - 1) + 1
        if dx * dx + dy * dy + dz * dz < high:
            delta = [dx, dy, dz]
            rng.shuffle(delta)
            return [d * rng.choice((-1, 1)) for d in delta]


class Probe:
    def __init__(self, entry, code, fractions=(0.05, 0.95), segment=None, overflow=None):
        self.entry = entry
        self.code = code
        self.fractions = fractions
        self.segment = segment
        self.overflow = overflow


class Layout:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.tables = model.Tables(
            [self.near_one(127 - (index & 1)) for index in range(64)],
            [self.near_one(127 - (index & 1)) for index in range(64)],
            values.fraction_table(),
        )
        taken = FRACTION_BITS_ENTRIES + [63]
        self.free = iter(sorted((e for e in range(64) if e not in taken), key=lambda e: (e & 7, e >> 3)))
        self.specials = []
        self.near_ones = []

    def near_one(self, exponent):
        return [self.rng.getrandbits(1) << 31 | exponent << 23 | self.rng.getrandbits(23) for _ in range(8)]

    def function_entry(self, words=None, **named):
        entry = next(self.free)
        if words:
            self.tables.function[entry] = words
        for name, word in named.items():
            self.tables.function[entry][FUNCTION_WORDS.index(name)] = word
        return entry

    def species_entry(self, home, code, words=None, **named):
        index = home << 3 | code
        if words:
            self.tables.species[index] = words
        for name, word in named.items():
            self.tables.species[index][SPECIES_WORDS.index(name)] = word
        return index

    def place(self, home, probes, home_code):
        neighbors = []
        for probe in probes:
            binade, segment = probe.entry >> 3, probe.entry & 7
            exponent = EXTREME_BASE + binade
            start = (8 + segment) << (exponent - 3)
            low = start + int(probe.fractions[0] * (1 << (exponent - 3)))
            high = start + int(probe.fractions[1] * (1 << (exponent - 3)))
            for _ in range(2):
                while True:
                    delta = offset_in(self.rng, low, high)
                    neighbor = pack_record(*(home[a] - delta[a] for a in range(3)), probe.code)
                    step = model.pair_trace(pack_record(*home, home_code), neighbor, self.tables, WIDEST_CUTOFF,
                                            EXTREME_BASE)
                    reached = step.get("segment")
                    if probe.segment is None:
                        fits = reached is None or reached < SPECIAL_SEGMENT
                    else:
                        fits = reached == probe.segment
                    size = max(abs(step[axis]) for axis in ("fx", "fy", "fz"))
                    if probe.overflow:
                        if fits and step["f"] == 0 and step[probe.overflow] & ~model.SIGN == model.MAX_FINITE:
                            break
                    elif fits and 256 <= size < 1 << 26:
                        break
                assert step["index"] == probe.entry and not step["clamped"]
                neighbors.append(neighbor)
        return neighbors


def far_home(rng, home):
    return [home[a] + rng.choice((-1, 1)) * ((1 << 18) + rng.randrange(1 << 17)) for a in range(3)]


def near_center(rng):
    return [CENTER + rng.randrange(-(1 << 15), 1 << 15) for _ in range(3)]


def extreme_differences(rng):
    top = LARGEST
    homes = [(0, 0, 0), (top, top, top)]
    homes += [[rng.randrange(1 << 17, top - (1 << 17)) for _ in range(3)] for _ in range(2)]
    lanes = []
    for _ in range(2):
        points = []
        for axis in range(3):
            for k in range(16, 20):
                for high in (False, True):
                    spread = 1 << (k - 3)
                    size = (1 << k) + (rng.randrange(1, 1 << 13) if k == 16 else rng.randrange(-spread, spread))
                    small = [rng.randrange(1000) for _ in range(3)]
                    point = [top - s for s in small] if high else small
                    point[axis] = top - size if high else size
                    points.append(point)
            small = [rng.randrange(1000) for _ in range(3)]
            point = list(small)
            point[axis] = top
            points.append(point)
            point = [top - s for s in small]
            point[axis] = 0
            points.append(point)
        points += [[top] * 3, [0] * 3]
        points += [[rng.randrange(top + 1) for _ in range(3)] for _ in range(2)]
        lanes.append(points)
    neighbors = []
    for first, second in zip(*lanes):
        neighbors += [pack_record(*first, rng.randrange(8)), pack_record(*second, rng.randrange(8))]
    return [pack_record(*home, 0) for home in homes], neighbors


def extremes():
    case = Case("extremes", "Widest differences under the largest cutoff, every leading-one position of the "
                "interpolation fraction, and exponent-255, subnormal and near-one table words.")
    layout = Layout(seed=10)
    tables = layout.tables
    rng = layout.rng
    tiny = power(1.0, -125)
    huge = power(1.0, 125)

    # far pairs clamp to entry 63 with a force over r of a few units
    far = pack_record(1 << 17, 0, 0, 0)
    origin = pack_record(0, 0, 0, 0)
    for code in range(8):
        while True:
            tables.species[code] = layout.near_one(127 - (code & 1))
            step = model.pair_trace(far, origin | code << 60, tables, WIDEST_CUTOFF, EXTREME_BASE)
            segment = step.get("segment")
            if 1 <= abs(model.fp32_value(step["f"])) <= 6 and (segment is None or segment < SPECIAL_SEGMENT):
                break

    # fraction bits: zero change words scale the force with the fraction alone
    for binade, entry in enumerate(FRACTION_BITS_ENTRIES):
        scale = power(1.25, -(binade // 2))
        tables.function[entry] = [0, scale, 0, scale ^ model.SIGN, 0, 0, 0, 0]
    for group in range(8):
        layout.species_entry(1, group, QQ=power(1.0, 25 - 3 * group), C6=power(1.0, 24 - 3 * group))

    # function words with partners that bring the force back to a few units
    partners = [dict(QQ=tiny), dict(C6=tiny), dict(K=power(1.125, -126)), dict(AR=tiny, FS=power(-1.5, -125)),
                dict(QQ=huge), dict(C6=huge), dict(K=huge), dict(FS=power(-1.0, 125))]
    for code, words in enumerate(partners):
        layout.species_entry(2, code, **words)
    function_probes = []
    for w, name in enumerate(FUNCTION_WORDS):
        pair = FUNCTION_WORDS[w ^ 1]
        entry = layout.function_entry(**{name: word_255(w)})
        layout.specials.append(("255", model.FUNCTION, entry, w))
        function_probes.append(Probe(entry, w >> 1, (0.25, 0.95) if w & 1 else (0.05, 0.95)))
        entry = layout.function_entry(**{name: subnormal_word(w), pair: 0})
        layout.specials.append(("subnormal", model.FUNCTION, entry, w))
        function_probes.append(Probe(entry, 4 + (w >> 1), (0.7, 0.98) if w & 1 else (0.05, 0.95)))

    # species words, the first half
    one = power(1.0, 0)
    species_probes = []
    index = layout.species_entry(3, 0, QQ=word_255(0))
    tables.species[index][5:] = [word_255(w) for w in range(5, 8)]
    layout.specials.append(("255", model.SPECIES, index, 0))
    species_probes.append(Probe(layout.function_entry(C0=power(1.25, -125), C1=0), 0))
    index = layout.species_entry(3, 1, QQ=subnormal_word(0))
    tables.species[index][5:] = [subnormal_word(w) for w in range(5, 8)]
    layout.specials.append(("subnormal", model.SPECIES, index, 0))
    species_probes.append(Probe(layout.function_entry(C0=huge, C1=0), 1))
    layout.specials.append(("255", model.SPECIES, layout.species_entry(3, 2, AR=word_255(1), K=one), 1))
    species_probes.append(Probe(layout.function_entry(R0=power(63.25, 0), R1=0, Q0=power(1.5, -64), Q1=0), 2))
    layout.specials.append(("subnormal", model.SPECIES, layout.species_entry(3, 3, AR=subnormal_word(1), FS=0), 1))
    species_probes.append(Probe(layout.function_entry(R0=0, R1=0, Q0=huge, Q1=0), 3))
    layout.specials.append(("255", model.SPECIES, layout.species_entry(3, 4, K=word_255(2)), 2))
    species_probes.append(Probe(layout.function_entry(R0=power(1.125, -126), R1=0), 4))
    for code, exponent in ((5, 127), (6, 126)):
        index = layout.species_entry(3, code, layout.near_one(exponent))
        entry = layout.function_entry(layout.near_one(exponent))
        layout.near_ones += [(model.FUNCTION, entry, w) for w in range(8)]
        layout.near_ones += [(model.SPECIES, index, w) for w in range(5)]
        species_probes.append(Probe(entry, code))

    # species words, the second half, and the fraction table
    other_probes = []
    layout.specials.append(("subnormal", model.SPECIES, layout.species_entry(4, 0, K=subnormal_word(2)), 2))
    other_probes.append(Probe(layout.function_entry(R0=power(1.25, 125), R1=0), 0))
    layout.specials.append(("255", model.SPECIES, layout.species_entry(4, 1, C6=word_255(3)), 3))
    other_probes.append(Probe(layout.function_entry(D0=power(1.25, -125), D1=0), 1))
    layout.specials.append(("subnormal", model.SPECIES, layout.species_entry(4, 2, C6=subnormal_word(3)), 3))
    other_probes.append(Probe(layout.function_entry(D0=huge, D1=0), 2))
    layout.specials.append(("255", model.SPECIES, layout.species_entry(4, 3, FS=word_255(4)), 4))
    other_probes.append(Probe(layout.function_entry(Q0=power(1.25, -125), Q1=0), 3))
    layout.specials.append(("subnormal", model.SPECIES, layout.species_entry(4, 4, FS=subnormal_word(4), AR=0), 4))
    other_probes.append(Probe(layout.function_entry(Q0=huge, Q1=0), 4))
    layout.species_entry(4, 5, AR=power(1.0, -123), K=one)
    layout.species_entry(4, 6, AR=huge, K=one)
    layout.species_entry(4, 7, K=one)
    fraction = tables.fraction
    fraction[26][1] = power(-0.6875, 0)
    fraction[27][1] = power(1.375, 0)
    fraction[28][0] = word_255(0)
    fraction[29][1] = word_255(1)
    fraction[30] = [subnormal_word(2), 0]
    fraction[31] = [0, subnormal_word(7)]
    layout.specials += [("255", model.FRACTION, 28, 0), ("255", model.FRACTION, 29, 1),
                        ("subnormal", model.FRACTION, 30, 0), ("subnormal", model.FRACTION, 31, 1)]
    layout.near_ones += [(model.FRACTION, 0, 0), (model.FRACTION, 26, 0), (model.FRACTION, 26, 1),
                         (model.FRACTION, 27, 0), (model.FRACTION, 27, 1)]
    for segment, code, whole, inside in ((26, 7, 2, 1024), (27, 7, 2, 1024), (28, 5, 3, 1024), (29, 5, 3, 1024),
                                         (30, 6, 0, 1024), (31, 6, 0, 1741)):
        t = whole + (segment * 2048 + inside) / 65536
        other_probes.append(Probe(layout.function_entry(R0=model.float_bits(t), R1=0), code, segment=segment))

    # overflows to the largest finite value, cancelled by an equal term so that f is exactly zero
    largest = word_255(0)
    overflow_probes = []
    balanced = [
        ("c", dict(QQ=huge, C6=largest), dict(C0=huge)),
        ("c", dict(QQ=huge ^ model.SIGN, C6=largest ^ model.SIGN), dict(C0=huge)),
        ("s", dict(QQ=largest, C6=largest, FS=power(-1.0, 126)), dict()),
        ("s", dict(QQ=largest ^ model.SIGN, C6=largest ^ model.SIGN, FS=power(1.0, 126)), dict()),
        ("rep", dict(QQ=largest ^ model.SIGN, C6=0, FS=power(-1.0, 126)), dict(Q0=power(1.0, 2))),
        ("C", dict(QQ=one, C6=largest), dict(C0=power(1.5, 127), C1=power(1.5, 127))),
    ]
    species_plain = dict(QQ=one, AR=0, K=0, C6=0, FS=0)
    function_plain = dict(C0=one, C1=0, D0=one, D1=0, R0=one, R1=0, Q0=one, Q1=0)
    for code, (name, species_words, function_words) in enumerate(balanced):
        layout.species_entry(5, code, **{**species_plain, **species_words})
        entry = layout.function_entry(**{**function_plain, **function_words})
        fractions = (0.7, 0.95) if name == "C" else (0.05, 0.95)
        overflow_probes.append(Probe(entry, code, fractions, overflow=name))

    # region pairs
    case.tables = tables
    case.regs = setup_writes(tables, cutoff=WIDEST_CUTOFF, table_base=EXTREME_BASE)
    pairs = [extreme_differences(rng)]

    home = near_center(rng)
    neighbors = []
    for lane in range(2):
        for position in range(21):
            binade = (position + 3 * lane) % 8
            exponent = EXTREME_BASE + binade
            start = 9 << (exponent - 3)
            if position < 20:
                low, high = start + (1 << position << (exponent - 23)), start + (2 << position << (exponent - 23))
            else:
                low, high = start, start + (1 << (exponent - 23))
            delta = offset_in(rng, low, high)
            code = position // 3 if position < 20 else 0
            neighbors.append(pack_record(*(home[a] - delta[a] for a in range(3)), code))
    neighbors = [record for both in zip(neighbors[:21], neighbors[21:]) for record in both]
    pairs.append(([pack_record(*home, 1), pack_record(*far_home(rng, home), 0)], neighbors))

    for home_code, probes in ((2, function_probes), (3, species_probes), (4, other_probes), (5, overflow_probes)):
        home = near_center(rng)
        records = [pack_record(*home, home_code), pack_record(*far_home(rng, home), 0)]
        if home_code & 1:
            records.reverse()
        pairs.append((records, layout.place(home, probes, home_code)))
    for home_records, neighbor_records in pairs:
        case.beats += region_pair(home_records, neighbor_records)

    check_extremes(case, layout, pairs, overflow_probes)
    return case


def pair_steps(tables, pairs):
    steps = []
    for number, (home, neighbors) in enumerate(pairs):
        for i, h in enumerate(home):
            for j, n in enumerate(neighbors):
                step = model.pair_trace(h, n, tables, WIDEST_CUTOFF, EXTREME_BASE, False, i, j)
                if step["keep"]:
                    steps.append((number, j & 1, step))
    return steps


def force_over_r(step, **replaced):
    c = replaced.get("c", model.fmul(step["QQ"], replaced.get("C", step["C"])))
    s = replaced.get("s", model.fadd(c, replaced.get("rep", step["rep"])))
    return model.fsub(s, step["d"])


def check_extremes(case, layout, pairs, overflow_probes):
    records = case.evaluate().records
    steps = pair_steps(layout.tables, pairs)

    # an overflow to any value but the largest finite one leaves a force
    overflows = {probe.entry: probe.overflow for probe in overflow_probes}
    seen = set()
    for number, lane, step in steps:
        name = overflows.get(step["index"])
        if number == len(pairs) - 1 and name and not step["clamped"]:
            assert step["f"] == 0 and force_over_r(step) == 0
            assert force_over_r(step, **{name: step[name] - 1}) != 0
            seen.add((lane, step["index"]))
    assert seen == {(lane, entry) for lane in range(2) for entry in overflows}

    # nothing saturates
    for _, _, step in steps:
        assert max(abs(step[axis]) for axis in ("fx", "fy", "fz")) < 1 << 28
    for record in records:
        assert all(abs(value) < model.INT32_MAX for value in model.unpack_force(record)[:3])

    # every bit of every difference both ways in each lane
    seen = set()
    for number, lane, step in steps:
        if number == 0:
            assert step["clamped"] and step["index"] == 63
            for axis in ("dx", "dy", "dz"):
                for bit in range(21):
                    seen.add((lane, axis, bit, step[axis] >> bit & 1))
    assert len(seen) == 2 * 3 * 21 * 2

    # every leading one of the fraction and a zero fraction in each lane
    leading = set()
    for number, lane, step in steps:
        if number == 1 and step["index"] in FRACTION_BITS_ENTRIES:
            leading.add((lane, (step["mantissa"] & 0xFFFFF).bit_length()))
    assert leading == {(lane, position) for lane in range(2) for position in range(21)}

    # a misread special word changes neighbor records in both lanes
    def lanes_changed(table, entry, w, word):
        tables = layout.tables.copy()
        words = tables.read_entry(table, entry)
        words[w] = word
        tables.write_entry(table, entry, words)
        engine = model.Engine(case.lanes)
        for address, data in setup_writes(tables, cutoff=WIDEST_CUTOFF, table_base=EXTREME_BASE):
            engine.apb_write(address, data)
        for beat in case.beats:
            engine.beat_word(beat)
        return {r >> 118 & 1 for r, s in zip(records, engine.records) if r != s and r >> 127}

    for kind, table, entry, w in layout.specials:
        word = layout.tables.read_entry(table, entry)[w]
        if kind == "255":
            misreads = [word & 0x807FFFFF | 253 << 23]

            # R and K reach only t, whose sign the repulsion unit ignores
            if (table, w) not in ((model.FUNCTION, 4), (model.FUNCTION, 5), (model.SPECIES, 2)):
                misreads.append(word ^ model.SIGN)
        else:
            misreads = [word | 1 << 23]
        for misread in misreads:
            assert lanes_changed(table, entry, w, misread) == {0, 1}, (kind, table, entry, w)
    for table, entry, w in layout.near_ones:
        word = layout.tables.read_entry(table, entry)[w]
        assert word >> 23 & 0xFF in (126, 127)
        assert lanes_changed(table, entry, w, model.MAX_FINITE | word & model.SIGN) == {0, 1}, (table, entry, w)


BUILDERS = (workload, tables_case, backpressure, short_sets, self_region, drops, framing, core_reset, lanes1,
            extremes, stall_saturation, last_reset, saturation)


def main():
    for build in BUILDERS:
        build().write()


if __name__ == "__main__":
    main()
