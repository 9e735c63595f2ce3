import math
import random
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import pfe_model as model
import tables as values
from pfe_model import fadd, fmul, fp32_to_int32, fsub, pack_record

CENTER = 1 << 19


def as_float32(bits):
    return np.array(bits, dtype=np.uint32).view(np.float32)


def as_bits(floats):
    return [int(b) for b in np.asarray(floats, dtype=np.float32).view(np.uint32)]


def random_operands(rng, count, low=64, high=190):
    return [rng.getrandbits(1) << 31 | rng.randint(low, high) << 23 | rng.getrandbits(23) for _ in range(count)]


# fp32 against numpy where no flush or clamp applies

def test_fmul_matches_numpy():
    rng = random.Random(101)
    a = random_operands(rng, 20000)
    b = random_operands(rng, 20000)
    expected = as_bits(as_float32(a) * as_float32(b))
    assert [fmul(x, y) for x, y in zip(a, b)] == expected


def test_fadd_matches_numpy():
    rng = random.Random(102)
    a = random_operands(rng, 20000)
    b = random_operands(rng, 20000)

    # near cancellation, same binade and neighboring binades
    a += random_operands(rng, 10000, 120, 130)
    b += [x ^ rng.choice((0, 0x80000000)) ^ rng.getrandbits(4) << rng.choice((0, 19, 23)) for x in a[20000:]]
    with np.errstate(all="raise"):
        expected = as_bits(as_float32(a) + as_float32(b))
        expected_sub = as_bits(as_float32(a) - as_float32(b))
    assert [fadd(x, y) for x, y in zip(a, b)] == expected
    assert [fsub(x, y) for x, y in zip(a, b)] == expected_sub


# special rules worked by hand

def test_tiny_result_flushes_to_positive_zero():
    # 2^-126 * (1 - 2^-24) is exact at 24 bits but below 2^-126
    assert fmul(0x3F7FFFFF, 0x00800000) == 0x00000000
    assert fmul(0xBF7FFFFF, 0x00800000) == 0x00000000
    assert fmul(0x00800000, 0x3F000000) == 0x00000000
    assert fadd(0x00C00000, 0x80A00000) == 0x00000000
    assert fmul(0x00800000, 0x3F800000) == 0x00800000


def test_subnormal_and_zero_operands():
    assert fmul(0x00000001, 0x7F000000) == 0x00000000
    assert fadd(0x007FFFFF, 0x3F800000) == 0x3F800000
    assert fadd(0x80000000, 0x80000000) == 0x00000000
    assert fmul(0x80000000, 0x3F800000) == 0x00000000
    assert fadd(0x3F800000, 0xBF800000) == 0x00000000
    assert fsub(0x40490FDB, 0x40490FDB) == 0x00000000


def test_overflow_clamps_to_max_finite():
    assert fmul(0x7F000000, 0x40000000) == 0x7F7FFFFF
    assert fmul(0xFF000000, 0x40000000) == 0xFF7FFFFF
    assert fadd(0x7F7FFFFF, 0x7F7FFFFF) == 0x7F7FFFFF
    assert fsub(0xFF7FFFFF, 0x7F7FFFFF) == 0xFF7FFFFF

    # half an ulp above the largest value rounds to 2^128, which is clamped
    assert fadd(0x7F7FFFFF, 0x73000000) == 0x7F7FFFFF


def test_exponent_255_operand_is_max_finite():
    assert fmul(0x7F800000, 0x3F000000) == 0x7EFFFFFF
    assert fmul(0xFF800000, 0x3F800000) == 0xFF7FFFFF
    assert fmul(0x7FC00000, 0x3F800000) == 0x7F7FFFFF
    assert fadd(0x7F800000, 0xFF7FFFFF) == 0x00000000
    assert fmul(0x7F800000, 0x00000000) == 0x00000000
    assert fp32_to_int32(0x7FC00000) == (1 << 31) - 1


def test_ties_round_to_even():
    # 1 + 2^-24 lies halfway between 1 and 1 + 2^-23
    assert fadd(0x3F800000, 0x33800000) == 0x3F800000
    assert fadd(0x3F800001, 0x33800000) == 0x3F800002

    # 1.5 * (1 + 2^-23) = 1.5 + 3 * 2^-24
    assert fmul(0x3FC00000, 0x3F800001) == 0x3FC00002


def test_conversions():
    assert model.fixed_to_fp32(-(1 << 20) + 1) == 0xC97FFFF0
    assert model.fixed_to_fp32(0xFFFFF, -20) == 0x3F7FFFF0
    assert model.fixed_to_fp32(0) == 0
    assert fp32_to_int32(0x4F000000) == (1 << 31) - 1
    assert fp32_to_int32(0xCF000000) == -(1 << 31)
    assert fp32_to_int32(0xCF000001) == -(1 << 31)
    assert fp32_to_int32(0x4EFFFFFF) == 0x7FFFFF80
    assert fp32_to_int32(0xBFC00000) == -1
    assert fp32_to_int32(0x3F7D70A4) == 0
    assert fp32_to_int32(0x49742405) == 1000000


# pair force against the physical formula

def physical_force(home_species, neighbor_species, delta):
    r = math.sqrt(sum(d * d for d in delta)) / values.ANGSTROM
    rc = values.CUTOFF_ANGSTROM
    alpha = values.ALPHA
    qq = values.CHARGE[home_species] * values.CHARGE[neighbor_species]
    a, rho, c = values.BUCKINGHAM[tuple(sorted((home_species, neighbor_species)))]

    def coulomb(x):
        return erfc_force(x, alpha) * values.COULOMB

    def buckingham(x):
        return a / rho * math.exp(-x / rho) - 6 * c / x ** 7

    force = qq * (coulomb(r) - coulomb(rc)) + buckingham(r) - buckingham(rc)
    terms = abs(qq * coulomb(r)) + a / rho * math.exp(-r / rho) + 6 * c / r ** 7 + abs(buckingham(rc))
    per_unit = 1 / (values.FORCE_UNIT * values.ANGSTROM * r)
    return [force * per_unit * d for d in delta], terms * per_unit * r * values.ANGSTROM


def erfc_force(x, alpha):
    return math.erfc(alpha * x) / x ** 2 + 2 * alpha / math.sqrt(math.pi) * math.exp(-alpha * alpha * x * x) / x


def test_pair_force_matches_physics():
    rng = random.Random(103)
    tables = model.default_tables()
    species = (values.CATION, values.ANION)
    worst = 0.0
    for _ in range(3000):
        r = rng.uniform(1.3, 9.9) * values.ANGSTROM
        direction = [rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(d * d for d in direction))
        delta = [round(r * d / norm) for d in direction]
        pair = (rng.choice(species), rng.choice(species))
        home = pack_record(*(CENTER + d for d in delta), pair[0])
        neighbor = pack_record(CENTER, CENTER, CENTER, pair[1])
        step = model.pair_trace(home, neighbor, tables, values.CUTOFF_SQUARE, values.TABLE_BASE)
        assert step["keep"] and not step["clamped"]
        expected, scale = physical_force(*pair, delta)

        # Linear segments in r2 leave up to about 3% of the terms near 8 A, where the first segment of a binade is
        # widest and the erfc damping curves most.
        for got, want in zip((step["fx"], step["fy"], step["fz"]), expected):
            error = abs(got - want) / scale
            worst = max(worst, error)
            assert error < 0.05, (pair, delta, got, want)
    assert worst > 1e-5


def test_repulsion_range_reduction():
    tables = model.default_tables()
    rho = values.BUCKINGHAM[(values.CATION, values.ANION)][1]
    for r in (1.0, 2.0, 2.82, 4.0, 7.5, 9.9):
        dx = round(r * values.ANGSTROM)
        home = pack_record(CENTER + dx, CENTER, CENTER, values.CATION)
        neighbor = pack_record(CENTER, CENTER, CENTER, values.ANION)
        step = model.pair_trace(home, neighbor, tables, values.CUTOFF_SQUARE, values.TABLE_BASE)
        exponent = dx / values.ANGSTROM / rho
        error = abs(math.log(model.fp32_value(step["E"])) + exponent)

        # the interpolated r is within 5e-4 of its value, and the fraction table within 1e-4
        assert error < 5e-4 * exponent + 1e-4, r


def test_dropped_and_clamped_pairs():
    tables = model.default_tables()
    cutoff = values.CUTOFF_SQUARE

    def trace(delta, valid=True, self_region=False, i=0, j=1, cutoff=cutoff):
        home = pack_record(*(CENTER + d for d in delta), values.CATION)
        neighbor = pack_record(CENTER, CENTER, CENTER, values.ANION, valid)
        return model.pair_trace(home, neighbor, tables, cutoff, values.TABLE_BASE, self_region, i, j)

    assert not trace((0, 0, 0))["keep"]
    assert not trace((12000, 0, 0), valid=False)["keep"]
    assert not trace((12000, 0, 0), self_region=True, i=3, j=3)["keep"]
    assert trace((12000, 0, 0), self_region=True, i=3, j=4)["keep"]
    assert not trace((40960, 0, 0))["keep"]
    assert trace((40959, 0, 0))["keep"]
    low = trace((4000, 0, 0))
    assert low["keep"] and low["clamped"] and low["index"] == 0 and low["frac"] == 0
    assert trace((4096, 0, 0))["index"] == 0 and not trace((4096, 0, 0))["clamped"]
    high = trace((66000, 0, 0), cutoff=1 << 40)
    assert high["clamped"] and high["index"] == 63
    dropped = trace((41000, 0, 0))
    assert (dropped["fx"], dropped["fy"], dropped["fz"]) == (0, 0, 0) and not dropped["clamped"]


def test_default_tables():
    tables = model.default_tables()
    for s, (start, change) in enumerate(tables.fraction):
        assert model.fp32_value(start) == np.float32(2 ** (-s / 32))
        assert model.fp32_value(change) == np.float32(2 ** (-(s + 1) / 32) - 2 ** (-s / 32))
    for index in range(63):
        if index & 7 != 7:
            for w in (2, 4, 6):
                start = model.fp32_value(tables.function[index][w])
                end = start + model.fp32_value(tables.function[index][w + 1])
                assert abs(end / model.fp32_value(tables.function[index + 1][w]) - 1) < 1e-6
    assert tables.species[values.CATION << 3 | values.ANION][0] == 0xBF800000
    assert values.CUTOFF_SQUARE < 1 << values.TABLE_BASE + 8


# issue stall rule

def test_stall_rule_matches_table():
    for home_count in range(1, 12):
        for slots in range(1, 9):
            expected = (home_count - 1) * (4 - slots) if slots in (2, 3) else 0
            assert model.issue_stalls(home_count, slots) == expected


def test_cycle_prediction():
    assert model.pair_cycles(128, 512, 2) == 32768
    assert model.region_cycles(128, 512, 2) == 33337 <= 33536
    assert model.pair_cycles(10, 4, 2) == 10 * 2 + 9 * 2
    assert model.region_cycles(10, 6, 2) == 10 * 3 + 9 + 6 + 57
    assert model.pair_cycles(32, 256, 1) == 8192
    for lanes, neighbor_count in ((2, 2), (1, 1)):
        try:
            model.pair_cycles(4, neighbor_count, lanes)
        except ValueError:
            continue
        raise AssertionError("prediction given for one slot per home particle")
    beats = model.read_beats(ROOT / "tests" / "cases" / "workload" / "beats.hex")
    assert model.workload_cycles(beats) == (32768, 33337)


def region(home_count, neighbor_count, species=values.CATION, spread=9000):
    rng = random.Random(home_count * 1000 + neighbor_count)

    def record():
        return pack_record(*(CENTER + rng.randrange(-spread, spread) for _ in range(3)), species)

    return [record() for _ in range(home_count)], [record() for _ in range(neighbor_count)]


def configured(lanes=2):
    engine = model.Engine(lanes)
    for address, data in gen_cases.setup_writes(model.default_tables()):
        assert engine.apb_write(address, data)
    return engine


def stream(engine, beats):
    for beat in beats:
        engine.beat_word(beat)


def test_stall_count_of_engine():
    engine = configured()
    stream(engine, gen_cases.region_pair(*region(10, 4)))
    stream(engine, gen_cases.region_pair(*region(10, 6)))
    assert engine.counters["stall"] == 9 * 2 + 9 * 1
    engine = configured(lanes=1)
    stream(engine, gen_cases.region_pair(*region(10, 2)))
    assert engine.counters["stall"] == 9 * 2


# accumulators against plain sums of the lane forces

def test_accumulators():
    tables = model.default_tables()
    home, neighbors = region(6, 10, values.PROBE, spread=20000)
    engine = configured()
    stream(engine, gen_cases.region_pair(home, neighbors))
    forces = {}
    for i, h in enumerate(home):
        for j, n in enumerate(neighbors):
            step = model.pair_trace(h, n, tables, values.CUTOFF_SQUARE, values.TABLE_BASE, False, i, j)
            forces[i, j] = (step["fx"], step["fy"], step["fz"])
    records = [model.unpack_force(r) for r in engine.records]
    assert [(r[3], r[4]) for r in records] == [(i, 0) for i in range(6)] + [(j, 1) for j in range(10)]
    saturated = 0
    for i in range(6):
        for axis in range(3):
            total = sum(forces[i, j][axis] for j in range(10))
            assert records[i][axis] == max(-(1 << 31), min((1 << 31) - 1, total))
            saturated += abs(total) >= 1 << 31
    for j in range(10):
        for axis in range(3):
            total = 0
            for i in range(6):
                total = max(-(1 << 31), min((1 << 31) - 1, total - forces[i, j][axis]))
            assert records[6 + j][axis] == total
    assert saturated


# loader framing on a hand-made beat list

def test_framing_rules():
    engine = configured()
    home, neighbors = region(4, 8)
    good = gen_cases.region_pair(home, neighbors)
    beats = [5, gen_cases.LAST << 128 | 6]
    beats += gen_cases.set_beats(home, first=True)
    beats += gen_cases.set_beats(home, first=True)[:1]
    beats += gen_cases.set_beats(home, first=True) + gen_cases.set_beats(neighbors)[:3]
    beats += good
    beats += [gen_cases.SELF << 128 | 7]
    stream(engine, beats)
    assert engine.counters["discard"] == 3
    assert engine.counters["region"] == 1
    reference = configured()
    stream(reference, good)
    assert engine.records == reference.records
    assert not engine.overrun

    # overrun of the home set keeps its first 128 records
    big_home, _ = region(132, 0)
    stream(engine, gen_cases.region_pair(big_home, neighbors))
    assert engine.overrun and engine.counters["region"] == 2
    reference = configured()
    stream(reference, gen_cases.region_pair(big_home[:128], neighbors))
    assert engine.records[len(home) + len(neighbors):] == reference.records
    assert engine.apb_write(model.STATUS, 4) and not engine.overrun

    # overrun of the neighbor set, and one lane taking half the records
    for lanes, capacity in ((2, 512), (1, 256)):
        engine = configured(lanes)
        _, many = region(0, capacity + 4)
        stream(engine, gen_cases.region_pair(home[:2], many))
        assert engine.overrun
        assert len(engine.records) == 2 + capacity


# LAST on the last neighbor record of every region pair that runs

def last_flags(records):
    return [n for n, record in enumerate(records) if model.unpack_force(record)[5]]


def check_last(records):
    for n, record in enumerate(records):
        neighbor, last = model.unpack_force(record)[4:]
        ends = n + 1 == len(records) or not records[n + 1] >> 127
        assert last == (neighbor and ends), n
        assert record >> 97 & (1 << 21) - 1 == 0, n


def test_last_flag():
    for lanes, capacity in ((2, 512), (1, 256)):
        engine = configured(lanes)
        home, neighbors = region(4, 8)
        _, many = region(0, capacity + 4)
        stream(engine, gen_cases.region_pair(home, neighbors))
        stream(engine, gen_cases.set_beats(home, first=True) + gen_cases.set_beats(neighbors)[:-1])
        stream(engine, gen_cases.region_pair(home[:2], many))
        stream(engine, gen_cases.region_pair(home, home, self_flag=True))
        ends = [11, 13 + capacity, 21 + capacity]
        assert last_flags(engine.records) == ends
        assert [model.unpack_force(engine.records[n])[3:5] for n in ends] == [(7, 1), (capacity - 1, 1), (3, 1)]
        check_last(engine.records)


def test_core_reset():
    engine = configured()
    home, neighbors = region(4, 8)
    stream(engine, gen_cases.region_pair(home, neighbors))
    stream(engine, gen_cases.set_beats(home, first=True))
    engine.core_reset()
    assert engine.records == [] and engine.counters["region"] == 0
    stream(engine, gen_cases.set_beats(neighbors))
    assert engine.counters["discard"] == 4
    stream(engine, gen_cases.region_pair(home, neighbors))
    assert engine.records == [] and engine.apb_read(model.STATUS) == 2
    engine.apb_write(model.CTRL, 1)
    assert len(engine.records) == 12 and engine.counters["region"] == 1


def test_register_window():
    engine = configured()
    assert engine.apb_read(model.ID) == 0x50FE0102
    assert configured(lanes=1).apb_read(model.ID) == 0x50FE0101
    assert not engine.apb_write(model.WIN_CMD, 1)
    engine.apb_write(model.CTRL, 0)
    engine.apb_write(model.WIN_SEL, model.FRACTION << 6 | 37)
    engine.apb_write(model.WIN_CMD, 2)
    words = [engine.apb_read(model.WIN_DATA + 4 * w) for w in range(8)]
    assert words == model.default_tables().fraction[5] + [0] * 6
    engine.apb_write(model.DISCARD_COUNT, 0)
    assert engine.apb_read(model.CUTOFF_LO) | engine.apb_read(model.CUTOFF_HI) << 32 == values.CUTOFF_SQUARE


# SATURATED: the sites of each region pair, and the sticky bit

def saturation_engine(lanes=2):
    engine = model.Engine(lanes)
    tables = gen_cases.saturation_tables()
    for address, data in gen_cases.setup_writes(tables, cutoff=gen_cases.WIDEST_CUTOFF,
                                                table_base=gen_cases.EXTREME_BASE):
        assert engine.apb_write(address, data)
    return engine, tables


def test_saturation_threshold():
    _, tables = saturation_engine()
    for difference, field, saturated, converted in ((gen_cases.BELOW_SATURATING, 157, False, (1 << 31) - 4096),
                                                    (gen_cases.EXACT, 158, True, (1 << 31) - 1),
                                                    (-gen_cases.EXACT, 158, True, -(1 << 31)),
                                                    (gen_cases.SATURATING, 158, True, (1 << 31) - 1)):
        start = gen_cases.SATURATION_HIGH if difference > 0 else gen_cases.SATURATION_LOW
        home = gen_cases.point(0, start)
        neighbor = gen_cases.point(0, start - difference)
        step = model.pair_trace(home, neighbor, tables, gen_cases.WIDEST_CUTOFF, gen_cases.EXTREME_BASE)
        assert step["fx_fp"] >> 23 & 0xFF == field and step["saturated"] == saturated
        assert step["fx"] == converted
    home = gen_cases.point(0, gen_cases.SATURATION_HIGH)
    neighbor = gen_cases.point(0, gen_cases.SATURATION_HIGH - gen_cases.SATURATING)
    dropped = model.pair_trace(home, neighbor, tables, 1 << 20, gen_cases.EXTREME_BASE)
    assert not dropped["keep"] and not dropped["saturated"]


def test_saturation_sites():
    for lanes in (2, 1):
        for lane in range(2):
            engine, _ = saturation_engine(lanes)
            stream(engine, gen_cases.region_pair(*gen_cases.force_alone(lane, 2, -1)))
            assert engine.saturation == [model.FORCE_SITE << lane % lanes]
            stream(engine, gen_cases.region_pair(*gen_cases.neighbor_alone(lane, 1, 1, True)))
            assert engine.saturation[1] == model.NEIGHBOR_SITE << lane % lanes
        stream(engine, gen_cases.region_pair(*gen_cases.home_alone(0, -1)))
        assert engine.saturation[2] == model.HOME_SITE


def test_saturated_bit():
    engine, _ = saturation_engine()
    quiet = gen_cases.force_alone(0, 0, 1, gen_cases.BELOW_SATURATING)
    stream(engine, gen_cases.region_pair(*quiet))
    assert engine.saturation == [0] and engine.apb_read(model.STATUS) == 0
    stream(engine, gen_cases.region_pair(*gen_cases.home_alone(1, 1, 2 * model.HOME_BEATS + 1)))
    assert engine.apb_read(model.STATUS) == model.SATURATED | model.OVERRUN
    assert engine.status_words()[4:] == [1, 1]
    engine.apb_write(model.STATUS, ~model.SATURATED)
    assert engine.apb_read(model.STATUS) == model.SATURATED
    stream(engine, gen_cases.region_pair(*quiet))
    assert engine.apb_read(model.STATUS) == model.SATURATED
    engine.apb_write(model.STATUS, model.SATURATED)
    assert engine.apb_read(model.STATUS) == 0
    stream(engine, gen_cases.region_pair(*gen_cases.force_alone(1, 0, 1)))
    engine.core_reset()
    assert engine.apb_read(model.STATUS) == 0 and engine.status_words()[5] == 0


# generated cases are current and reproducible

def test_cases_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        for build in gen_cases.BUILDERS:
            case = build()
            case.write(scratch)
            check_last(case.engine.records)
            for path in sorted(Path(scratch, case.name).iterdir()):
                committed = ROOT / "tests" / "cases" / case.name / path.name
                assert committed.read_bytes() == path.read_bytes(), committed


if __name__ == "__main__":
    checks = [(name, check) for name, check in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, check in checks:
        try:
            check()
            print("ok      %s" % name)
        except Exception as error:
            failed += 1
            print("FAILED  %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    sys.exit(1 if failed else 0)
