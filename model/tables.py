import math
import struct

# units
ANGSTROM = 4096
FORCE_UNIT = 2.0 ** -16
FORCE_SCALE = (1.0 / ANGSTROM) / FORCE_UNIT
COULOMB = 14.399645

# cutoff and table range
CUTOFF_ANGSTROM = 10.0
CUTOFF_SQUARE = round((CUTOFF_ANGSTROM * ANGSTROM) ** 2)
TABLE_BASE = 24
ALPHA = 0.2

# species
CATION = 1
ANION = 2
PROBE = 7
CHARGE = {CATION: 1.0, ANION: -1.0}

# buckingham A (eV), rho (angstrom), C (eV angstrom^6)
BUCKINGHAM = {
    (CATION, CATION): (500.0, 0.28, 1.0),
    (CATION, ANION): (1100.0, 0.32, 5.0),
    (ANION, ANION): (3500.0, 0.33, 80.0),
}

# The probe code has deliberately unequal entries for (probe, x) and (x, probe), so that a swapped species index
# changes the result. The probe pair itself has a huge charge product to drive the conversion and the sums into
# saturation.
PROBE_HOME = (0.5, 900.0, 0.30, 10.0)
PROBE_NEIGHBOR = (-0.25, 2000.0, 0.35, 40.0)
PROBE_SELF = (2.0 ** 24, 500.0, 0.30, 1.0)


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def segment_bounds(index, table_base=TABLE_BASE):
    binade = 2.0 ** (table_base + (index >> 3))
    step = index & 7
    return binade * (8 + step) / 8, binade * (9 + step) / 8


def coulomb_force_over_r(r, alpha=ALPHA, cutoff=CUTOFF_ANGSTROM):
    def force(x):
        return math.erfc(alpha * x) / x ** 2 + 2 * alpha / math.sqrt(math.pi) * math.exp(-(alpha * x) ** 2) / x

    return COULOMB * (force(r) - force(cutoff)) / r


def buckingham_force(r, a, rho, c):
    return a / rho * math.exp(-r / rho) - 6 * c / r ** 7


def function_values(r):
    return (
        FORCE_SCALE * coulomb_force_over_r(r),
        r ** -8,
        r,
        1.0 / r,
    )


def function_table(table_base=TABLE_BASE):
    table = []
    for index in range(64):
        start, end = segment_bounds(index, table_base)
        v0 = function_values(math.sqrt(start) / ANGSTROM)
        v1 = function_values(math.sqrt(end) / ANGSTROM)
        entry = []
        for at_start, at_end in zip(v0, v1):
            entry.append(fp32(at_start))
            entry.append(fp32(at_end - at_start))
        table.append(entry)
    return table


def pair_parameters(home, neighbor):
    if home == PROBE and neighbor == PROBE:
        return PROBE_SELF
    if home == PROBE and neighbor in CHARGE:
        return PROBE_HOME
    if neighbor == PROBE and home in CHARGE:
        return PROBE_NEIGHBOR
    if home in CHARGE and neighbor in CHARGE:
        key = tuple(sorted((home, neighbor)))
        return (CHARGE[home] * CHARGE[neighbor],) + BUCKINGHAM[key]
    return None


def species_entry(charge_product, a, rho, c, cutoff=CUTOFF_ANGSTROM):
    shift = buckingham_force(cutoff, a, rho, c)
    words = [
        charge_product,
        FORCE_SCALE * a / rho,
        math.log2(math.e) / rho,
        FORCE_SCALE * 6 * c,
        FORCE_SCALE * shift,
        a * math.exp(-cutoff / rho),
        -c / cutoff ** 6,
        charge_product * COULOMB * math.erfc(ALPHA * cutoff) / cutoff,
    ]
    return [fp32(word) for word in words]


def species_table():
    table = []
    for index in range(64):
        parameters = pair_parameters(index >> 3, index & 7)
        table.append([0] * 8 if parameters is None else species_entry(*parameters))
    return table


def fraction_table():
    table = []
    for s in range(32):
        start = 2.0 ** (-s / 32)
        end = 2.0 ** (-(s + 1) / 32)
        table.append([fp32(start), fp32(end - start)])
    return table
