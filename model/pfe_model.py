import struct
import sys
from collections import deque

import tables as values

MAX_FINITE = 0x7F7FFFFF
SIGN = 0x80000000
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

HOME_BEATS = 64
NEIGHBOR_RECORDS = 512

# bits 15:8 of the ID
METAL_REVISION = 1

# register offsets
ID = 0x000
CTRL = 0x004
STATUS = 0x008
CUTOFF_LO = 0x00C
CUTOFF_HI = 0x010
TABLE_BASE = 0x014
DISCARD_COUNT = 0x018
CLAMP_COUNT = 0x01C
STALL_COUNT = 0x020
REGION_COUNT = 0x024
WIN_SEL = 0x040
WIN_CMD = 0x044
WIN_DATA = 0x060

COUNTERS = {DISCARD_COUNT: "discard", CLAMP_COUNT: "clamp", STALL_COUNT: "stall", REGION_COUNT: "region"}

# STATUS bits
LOADED = 2
OVERRUN = 4
SATURATED = 8

# sites that set SATURATED, one bit each in a region pair's saturation word
FORCE_SITE = 1       # shifted by the lane
NEIGHBOR_SITE = 4    # shifted by the lane
HOME_SITE = 16

# A force conversion saturates by its exponent field alone, so -2^31 counts although it converts exactly.
SATURATED_FIELD = 158

FUNCTION = 0
SPECIES = 1
FRACTION = 2


# fp32 operand and result rules

def unpack_fp32(a):
    sign = a >> 31 & 1
    field = a >> 23 & 0xFF
    if field == 0:
        return sign, 0, 0
    if field == 255:
        return sign, 0xFFFFFF, 254 - 150
    return sign, 0x800000 | a & 0x7FFFFF, field - 150


def round_fp32(sign, significand, exponent):
    if significand == 0:
        return 0
    excess = significand.bit_length() - 24
    if excess > 0:
        kept = significand >> excess
        rest = significand & ((1 << excess) - 1)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            excess += 1
        significand = kept
    else:
        significand <<= -excess
    field = exponent + excess + 150
    if field < 1:
        return 0
    if field > 254:
        return MAX_FINITE | sign << 31
    return sign << 31 | field << 23 | significand & 0x7FFFFF


def fmul(a, b):
    sa, ma, ea = unpack_fp32(a)
    sb, mb, eb = unpack_fp32(b)
    return round_fp32(sa ^ sb, ma * mb, ea + eb)


def fadd(a, b):
    sa, ma, ea = unpack_fp32(a)
    sb, mb, eb = unpack_fp32(b)
    if ma == 0:
        ea = eb
    if mb == 0:
        eb = ea
    exponent = min(ea, eb)
    total = (-1) ** sa * (ma << (ea - exponent)) + (-1) ** sb * (mb << (eb - exponent))
    return round_fp32(int(total < 0), abs(total), exponent)


def fsub(a, b):
    return fadd(a, b ^ SIGN)


def fixed_to_fp32(value, exponent=0):
    if abs(value).bit_length() > 24:
        raise ValueError("conversion of %d would not be exact" % value)
    return round_fp32(int(value < 0), abs(value), exponent)


def fp32_to_int32(a):
    sign, significand, exponent = unpack_fp32(a)
    magnitude = significand << exponent if exponent >= 0 else significand >> -exponent
    return sat32(-magnitude if sign else magnitude)


def fp32_value(a):
    sign, significand, exponent = unpack_fp32(a)
    return (-1) ** sign * significand * 2.0 ** exponent


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def sat32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


# records

def pack_record(x, y, z, species, valid=True):
    return int(valid) << 63 | (species & 7) << 60 | (z & 0xFFFFF) << 40 | (y & 0xFFFFF) << 20 | x & 0xFFFFF


def unpack_record(record):
    return (
        record & 0xFFFFF,
        record >> 20 & 0xFFFFF,
        record >> 40 & 0xFFFFF,
        record >> 60 & 7,
        record >> 63 & 1,
    )


def pack_force(fx, fy, fz, index, neighbor, last=False):
    mask = 0xFFFFFFFF
    return (int(neighbor) << 127 | (index & 0x1FF) << 118 | int(last) << 96 | (fz & mask) << 64 | (fy & mask) << 32
            | fx & mask)


def unpack_force(record):
    def signed(word):
        return word - (1 << 32) if word >> 31 else word

    return (
        signed(record & 0xFFFFFFFF),
        signed(record >> 32 & 0xFFFFFFFF),
        signed(record >> 64 & 0xFFFFFFFF),
        record >> 118 & 0x1FF,
        record >> 127 & 1,
        record >> 96 & 1,
    )


# tables

class Tables:
    def __init__(self, function=None, species=None, fraction=None):
        self.function = [list(entry) for entry in function] if function else [[0] * 8 for _ in range(64)]
        self.species = [list(entry) for entry in species] if species else [[0] * 8 for _ in range(64)]
        self.fraction = [list(entry) for entry in fraction] if fraction else [[0] * 2 for _ in range(32)]

    def copy(self):
        return Tables(self.function, self.species, self.fraction)

    def read_entry(self, table, entry):
        if table == FUNCTION:
            return list(self.function[entry & 63])
        if table == SPECIES:
            return list(self.species[entry & 63])
        return list(self.fraction[entry & 31]) + [0] * 6

    def write_entry(self, table, entry, words):
        if table == FUNCTION:
            self.function[entry & 63] = list(words[:8])
        elif table == SPECIES:
            self.species[entry & 63] = list(words[:8])
        else:
            self.fraction[entry & 31] = list(words[:2])


def default_tables(table_base=values.TABLE_BASE):
    return Tables(
        values.function_table(table_base),
        values.species_table(),
        values.fraction_table(),
    )


# pair lane, repulsion unit and force unit

FP32_STEPS = (
    "frac", "C", "D", "R", "Q", "QQ", "AR", "K", "C6", "FS", "t", "x", "g", "E",
    "a", "b", "rep", "c", "d", "s", "f", "fx_fp", "fy_fp", "fz_fp",
)


def pair_trace(home, neighbor, tables, cutoff, table_base, self_region=False, i=0, j=1):
    xi, yi, zi, species_i, valid_i = unpack_record(home)
    xj, yj, zj, species_j, valid_j = unpack_record(neighbor)
    step = {}

    # differences and drop rules
    dx = xi - xj
    dy = yi - yj
    dz = zi - zj
    r2 = dx * dx + dy * dy + dz * dz
    keep = bool(valid_i and valid_j and (not self_region or j > i) and r2 != 0 and r2 < cutoff)
    step.update(dx=dx, dy=dy, dz=dz, r2=r2, keep=keep)
    if r2 == 0:
        step.update(clamped=False, saturated=False, fx=0, fy=0, fz=0)
        return step

    # normalization and table index
    e = r2.bit_length() - 1
    mantissa = (r2 << (23 - e) if e <= 23 else r2 >> (e - 23)) & 0x7FFFFF
    binade = e - table_base
    if binade < 0:
        index, fraction, clamped = 0, 0, True
    elif binade > 7:
        index, fraction, clamped = 63, 0, True
    else:
        index, fraction, clamped = 8 * binade + (mantissa >> 20), mantissa & 0xFFFFF, False
    frac = fixed_to_fp32(fraction, -20)
    step.update(e=e, mantissa=mantissa, binade=binade, index=index, clamped=clamped and keep, frac=frac)

    # interpolation
    entry = tables.function[index]
    C, D, R, Q = (fadd(entry[2 * w], fmul(entry[2 * w + 1], frac)) for w in range(4))
    QQ, AR, K, C6, FS = tables.species[species_i << 3 | species_j][:5]
    step.update(C=C, D=D, R=R, Q=Q, species=species_i << 3 | species_j, QQ=QQ, AR=AR, K=K, C6=C6, FS=FS)

    # repulsion by range reduction
    t = fmul(R, K)
    step["t"] = t
    _, significand, exponent = unpack_fp32(t)
    if significand and (t >> 23 & 0xFF) >= 127 + 6:
        E = 0
    else:
        shift = exponent + 16
        u = significand << shift if shift >= 0 else significand >> -shift
        n = u >> 16
        segment = u >> 11 & 31
        x = fixed_to_fp32(u & 0x7FF, -11)
        g = fadd(tables.fraction[segment][0], fmul(tables.fraction[segment][1], x))
        field = (g >> 23 & 0xFF) - n
        E = 0 if g == 0 or field <= 0 else g & 0x807FFFFF | field << 23
        step.update(u=u, n=n, segment=segment, x=x, g=g)
    step["E"] = E
    a = fmul(AR, E)
    b = fsub(a, FS)
    rep = fmul(b, Q)

    # force over r and components
    c = fmul(QQ, C)
    d = fmul(C6, D)
    s = fadd(c, rep)
    f = fsub(s, d)
    fx_fp, fy_fp, fz_fp = (fmul(f, fixed_to_fp32(delta)) for delta in (dx, dy, dz))
    step.update(a=a, b=b, rep=rep, c=c, d=d, s=s, f=f, fx_fp=fx_fp, fy_fp=fy_fp, fz_fp=fz_fp)
    step["saturated"] = keep and any(word >> 23 & 0xFF >= SATURATED_FIELD for word in (fx_fp, fy_fp, fz_fp))
    if keep:
        step.update(fx=fp32_to_int32(fx_fp), fy=fp32_to_int32(fy_fp), fz=fp32_to_int32(fz_fp))
    else:
        step.update(fx=0, fy=0, fz=0)
    return step


def issue_stalls(home_count, slots):
    last_issue = {}
    cycle = 0
    stalls = 0
    for _ in range(home_count):
        for k in range(slots):
            while k in last_issue and cycle - last_issue[k] in (2, 3):
                stalls += 1
                cycle += 1
            last_issue[k] = cycle
            cycle += 1
    return stalls


# issue and drain timing, with the force port always ready and the next region pair loaded in time
DRAIN_FIRST_READ = 48
READOUT_LATENCY = 5
REGION_RESTART = 2
FIRST_SLOT = 4


def pair_cycles(home_count, neighbor_count, lanes):
    slots = neighbor_count // lanes

    # with one slot per home particle the home records outrun the output FIFO, and the credit waits are not modelled
    if slots < 2:
        raise ValueError("no cycle prediction for %d slot per home particle" % slots)
    return home_count * slots + issue_stalls(home_count, slots)


def region_cycles(home_count, neighbor_count, lanes):
    last_slot = pair_cycles(home_count, neighbor_count, lanes) - 1
    last_read = last_slot + DRAIN_FIRST_READ + neighbor_count // lanes * lanes - 1
    return last_read + READOUT_LATENCY + REGION_RESTART + FIRST_SLOT


def workload_cycles(beat_words, lanes=2):
    loader = Engine(lanes)
    for word in beat_words:
        loader.beat_word(word)
    sizes = [(len(home), len(neighbors)) for home, neighbors, _ in loader.loaded]
    if not sizes:
        raise ValueError("no complete region pair")
    pairs = max(pair_cycles(*size, lanes) for size in sizes)
    if len(sizes) < 2:
        return pairs, None
    return pairs, max(region_cycles(*size, lanes) for size in sizes[:-1])


def run_region_pair(home_records, neighbor_records, self_region, lanes, tables, cutoff, table_base):
    neighbor_sums = [[0, 0, 0] for _ in neighbor_records]
    neighbor_coordinates = [unpack_record(record) for record in neighbor_records]
    records = []
    clamps = 0
    kept = 0
    sites = 0
    for i, home in enumerate(home_records):
        xi, yi, zi, _, valid_i = unpack_record(home)
        home_sum = [0, 0, 0]
        for j, neighbor in enumerate(neighbor_records):
            xj, yj, zj, _, valid_j = neighbor_coordinates[j]
            r2 = (xi - xj) ** 2 + (yi - yj) ** 2 + (zi - zj) ** 2
            force = (0, 0, 0)
            lane = j % lanes
            if valid_i and valid_j and (not self_region or j > i) and 0 < r2 < cutoff:
                step = pair_trace(home, neighbor, tables, cutoff, table_base, self_region, i, j)
                force = (step["fx"], step["fy"], step["fz"])
                clamps += step["clamped"]
                kept += 1
                if step["saturated"]:
                    sites |= FORCE_SITE << lane

            # zero replacement at i = 0 and saturating subtract
            old = [0, 0, 0] if i == 0 else neighbor_sums[j]
            difference = [old[axis] - force[axis] for axis in range(3)]
            neighbor_sums[j] = [sat32(value) for value in difference]
            if neighbor_sums[j] != difference:
                sites |= NEIGHBOR_SITE << lane
            for axis in range(3):
                home_sum[axis] += force[axis]
        home_record = [sat32(value) for value in home_sum]
        if home_record != home_sum:
            sites |= HOME_SITE
        records.append(pack_force(*home_record, i, False))
    for j, total in enumerate(neighbor_sums):
        records.append(pack_force(*total, j, True, j == len(neighbor_sums) - 1))
    slots = len(neighbor_records) // lanes
    return records, clamps, issue_stalls(len(home_records), slots), kept, sites


# engine at the transaction level

class Engine:
    def __init__(self, lanes=2, tables=None):
        self.lanes = lanes
        self.tables = tables.copy() if tables else Tables()
        self.cutoff = 0
        self.table_base = 0
        self.window_select = 0
        self.window_data = [0] * 8
        self.core_reset()

    def core_reset(self):
        self.enable = False
        self.overrun = False
        self.saturated = False
        self.counters = dict(discard=0, clamp=0, stall=0, region=0)
        self.stall_exact = True
        self.state = "first"
        self.home = []
        self.neighbors = []
        self.self_region = False
        self.loaded = deque()
        self.records = []
        self.kept_pairs = []
        self.saturation = []

    def count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    # loader framing

    def beat(self, data, first=False, last=False, self_flag=False):
        if first:
            self.state = "home"
            self.home = []
            self.neighbors = []
            self.self_region = bool(self_flag)
        elif self.state == "first":
            self.count("discard")
            return
        pair = [data & (1 << 64) - 1, data >> 64 & (1 << 64) - 1]
        if self.state == "home":
            if len(self.home) < 2 * HOME_BEATS:
                self.home += pair
            else:
                self.overrun = True
            if last:
                self.state = "neighbor"
        else:
            if len(self.neighbors) < NEIGHBOR_RECORDS // 2 * self.lanes:
                self.neighbors += pair
            else:
                self.overrun = True
            if last:
                self.loaded.append((self.home, self.neighbors, self.self_region))
                self.state = "first"
                self.home = []
                self.neighbors = []
                self.start()

    def beat_word(self, word):
        self.beat(word & (1 << 128) - 1, bool(word >> 128 & 1), bool(word >> 129 & 1), bool(word >> 130 & 1))

    def start(self):
        while self.enable and self.loaded:
            home, neighbors, self_region = self.loaded.popleft()
            records, clamps, stalls, kept, sites = run_region_pair(
                home, neighbors, self_region, self.lanes, self.tables, self.cutoff, self.table_base
            )
            if len(neighbors) // self.lanes < 2:
                self.stall_exact = False
            self.records += records
            self.kept_pairs.append(kept)
            self.saturation.append(sites)
            self.saturated |= bool(sites)
            self.count("clamp", clamps)
            self.count("stall", stalls)
            self.count("region")

    # register bridge

    def idle(self):
        return not self.enable

    def apb_write(self, address, data):
        data &= 0xFFFFFFFF
        if address in (CUTOFF_LO, CUTOFF_HI, TABLE_BASE) or (address == WIN_CMD and data in (1, 2)):
            if not self.idle():
                return False
        if address == CTRL:
            self.enable = bool(data & 1)
            self.start()
        elif address == STATUS:
            if data & OVERRUN:
                self.overrun = False
            if data & SATURATED:
                self.saturated = False
        elif address == CUTOFF_LO:
            self.cutoff = self.cutoff & ~0xFFFFFFFF | data
        elif address == CUTOFF_HI:
            self.cutoff = (data & 0x3FF) << 32 | self.cutoff & 0xFFFFFFFF
        elif address == TABLE_BASE:
            self.table_base = data & 0x3F
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        elif address == WIN_SEL:
            self.window_select = data & 0xFF
        elif WIN_DATA <= address < WIN_DATA + 32 and address % 4 == 0:
            self.window_data[(address - WIN_DATA) // 4] = data
        elif address == WIN_CMD:
            table = self.window_select >> 6
            entry = self.window_select & 63
            if table == 3:
                return True
            if data == 1:
                self.tables.write_entry(table, entry, self.window_data)
            elif data == 2:
                self.window_data = self.tables.read_entry(table, entry)
        return True

    def apb_read(self, address):
        if address == ID:
            return 0x50FE0000 | METAL_REVISION << 8 | self.lanes
        if address == CTRL:
            return int(self.enable)
        if address == STATUS:
            return LOADED * bool(self.loaded) | OVERRUN * self.overrun | SATURATED * self.saturated
        if address == CUTOFF_LO:
            return self.cutoff & 0xFFFFFFFF
        if address == CUTOFF_HI:
            return self.cutoff >> 32
        if address == TABLE_BASE:
            return self.table_base
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        if address == WIN_SEL:
            return self.window_select
        if WIN_DATA <= address < WIN_DATA + 32 and address % 4 == 0:
            return self.window_data[(address - WIN_DATA) // 4]
        return 0

    def status_words(self):
        return [
            self.counters["stall"],
            self.counters["clamp"],
            self.counters["discard"],
            self.counters["region"],
            int(self.overrun),
            int(self.saturated),
        ]


# command line

def show_pair(home, neighbor):
    step = pair_trace(
        home, neighbor, default_tables(), values.CUTOFF_SQUARE, values.TABLE_BASE
    )
    for name, value in step.items():
        if name in FP32_STEPS:
            print("%-9s %08x  %.9g" % (name, value, fp32_value(value)))
        elif isinstance(value, bool):
            print("%-9s %d" % (name, value))
        else:
            print("%-9s %s  %d" % (name, hex(value), value))


def read_beats(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle.read().split()]
    if not words or len(words) != words[0] + 1:
        raise ValueError("%s does not hold the beat count it gives" % path)
    return words[1:]


def show_cycles(case, lanes):
    pairs, regions = workload_cycles(read_beats("%s/beats.hex" % case), lanes)
    print("pair_cycles %d" % pairs)
    if regions is not None:
        print("region_cycles %d" % regions)


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "pair":
        show_pair(int(arguments[1], 16), int(arguments[2], 16))
        return 0
    if len(arguments) in (2, 3) and arguments[0] == "cycles":
        show_cycles(arguments[1], int(arguments[2]) if len(arguments) == 3 else 2)
        return 0
    print("usage: pfe_model.py pair HOME NBR  (64-bit records in hex)", file=sys.stderr)
    print("       pfe_model.py cycles CASE [LANES]  (a case folder, 2 lanes by default)", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
