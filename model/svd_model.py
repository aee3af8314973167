# -----------------------------------------------------------------------------
# svd_model.py : bit-exact reference model of the tracker
# -----------------------------------------------------------------------------

import math

GROUP_COUNT = 32
ANTENNA_COUNT = 32
USER_COUNT = 8
COLUMN_COUNT = 4
NODE_COUNT = 8
ROWS_PER_NODE = 4
SLOT_BEATS = 2048
ENTRY_COUNT = USER_COUNT * COLUMN_COUNT
UNIT_MANTISSA = 0x7FFF
PIVOT_LIMIT = 1 << 22
RESTART_COUNT = 8

# Basis write-back rules, the frozen one and the late change
TRUNCATION = "truncation"
HALF_EVEN = "half_even"


# -----------------------------------------------------------------------------
# Integer arithmetic
# -----------------------------------------------------------------------------

def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rnd_even(value, shift):
    if shift == 0:
        return value
    kept = value >> shift
    remainder = value - (kept << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and kept & 1):
        kept += 1
    return kept


def bitlen(value):
    return value.bit_length()


def to_field(value, width):
    return value & ((1 << width) - 1)


def from_field(field, width):
    field &= (1 << width) - 1
    if field >> (width - 1):
        return field - (1 << width)
    return field


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def magnitude_code(value):
    return value if value >= 0 else -value - 1


# Complex values are (I, Q) tuples of Python integers.

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cshift(a, shift):
    return (a[0] >> shift, a[1] >> shift)


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def cscale(a, factor):
    return (a[0] * factor, a[1] * factor)


def to_complex_field(value, width):
    return to_field(value[0], width) | (to_field(value[1], width) << width)


def from_complex_field(word, width):
    return (from_field(word, width), from_field(word >> width, width))


def zero_matrix(rows, columns):
    return [[(0, 0)] * columns for _ in range(rows)]


# -----------------------------------------------------------------------------
# Channel beat
# -----------------------------------------------------------------------------

def format_channel_beat(group, antenna, half, exponent, entries):
    beat = 0
    for position, entry in enumerate(entries):
        beat |= to_complex_field(entry, 12) << (24 * position)
    beat |= (exponent & 0xF) << 96
    beat |= (antenna & 0x1F) << 100
    beat |= (group & 0x1F) << 105
    beat |= (half & 1) << 110
    return beat


def parse_channel_beat(beat):
    if beat >> 111:
        raise ValueError("channel beat %032x has reserved bits set" % beat)
    entries = [from_complex_field(beat >> (24 * position), 12) for position in range(4)]
    return {
        "entries": entries,
        "exponent": field(beat, 96, 4),
        "antenna": field(beat, 100, 5),
        "group": field(beat, 105, 5),
        "half": field(beat, 110, 1),
    }


def channel_beats(group, antenna, exponent, row):
    return [format_channel_beat(group, antenna, half, exponent, row[4 * half:4 * half + 4])
            for half in range(2)]


class SlotChannel:
    """Channel of one slot: mantissas, row exponents and reference exponents."""

    def __init__(self, beats):
        if len(beats) != SLOT_BEATS:
            raise ValueError("a slot holds %d beats, not %d" % (SLOT_BEATS, len(beats)))
        self.mantissa = [[None] * ANTENNA_COUNT for _ in range(GROUP_COUNT)]
        self.exponent = [[0] * ANTENNA_COUNT for _ in range(GROUP_COUNT)]
        self.reference = [0] * GROUP_COUNT
        seen = set()
        for beat in beats:
            fields = parse_channel_beat(beat)
            key = (fields["group"], fields["antenna"], fields["half"])
            if key in seen:
                raise ValueError("channel beat for group %d antenna %d half %d repeats" % key)
            seen.add(key)
            group, antenna, half = key
            row = self.mantissa[group][antenna]
            if row is None:
                row = [None] * USER_COUNT
                self.mantissa[group][antenna] = row
            row[4 * half:4 * half + 4] = fields["entries"]

            # The node keeps the half 0 exponent, the top's maximum takes both
            if half == 0:
                self.exponent[group][antenna] = fields["exponent"]
            self.reference[group] = max(self.reference[group], fields["exponent"])

    def node_rows(self, group, node):
        antennas = range(ROWS_PER_NODE * node, ROWS_PER_NODE * node + ROWS_PER_NODE)
        rows = [self.mantissa[group][antenna] for antenna in antennas]
        exponents = [self.exponent[group][antenna] for antenna in antennas]
        return rows, exponents


# -----------------------------------------------------------------------------
# Command beat
# -----------------------------------------------------------------------------

COMMAND_FIELDS = (
    ("ab_valid", 0, 1),
    ("ab_group", 1, 5),
    ("ab_exponent", 6, 4),
    ("ab_cold", 10, 1),
    ("c_valid", 11, 1),
    ("c_group", 12, 5),
    ("swap", 17, 1),
    ("read_valid", 18, 1),
    ("read_group", 19, 5),
)


def format_command_beat(**values):
    beat = 0
    for name, low, width in COMMAND_FIELDS:
        beat |= to_field(values.get(name, 0), width) << low
    return beat


def parse_command_beat(beat):
    if beat >> 24:
        raise ValueError("command beat %032x has unused bits set" % beat)
    return {name: field(beat, low, width) for name, low, width in COMMAND_FIELDS}


# -----------------------------------------------------------------------------
# Summed Z beats, reduce partial beats
# -----------------------------------------------------------------------------

def entry_index(user, column):
    return COLUMN_COUNT * user + column


def format_z_beat(group, entry, value):
    return to_complex_field(value, 32) | (entry << 64) | (group << 69)


def parse_z_beat(beat):
    return {
        "value": from_complex_field(beat, 32),
        "entry": field(beat, 64, 5),
        "group": field(beat, 69, 5),
    }


def format_z_beats(group, z):
    return [format_z_beat(group, entry, z[entry // COLUMN_COUNT][entry % COLUMN_COUNT])
            for entry in range(ENTRY_COUNT)]


def parse_z_beats(beats):
    z = zero_matrix(USER_COUNT, COLUMN_COUNT)
    for beat in beats:
        fields = parse_z_beat(beat)
        entry = fields["entry"]
        z[entry // COLUMN_COUNT][entry % COLUMN_COUNT] = fields["value"]
    return z


def format_partial_beats(z):
    entries = [z[entry // COLUMN_COUNT][entry % COLUMN_COUNT] for entry in range(ENTRY_COUNT)]
    return [to_complex_field(entries[2 * index], 32) | (to_complex_field(entries[2 * index + 1], 32) << 64)
            for index in range(ENTRY_COUNT // 2)]


def parse_partial_beats(beats):
    z = zero_matrix(USER_COUNT, COLUMN_COUNT)
    for index, beat in enumerate(beats):
        for part in range(2):
            entry = 2 * index + part
            z[entry // COLUMN_COUNT][entry % COLUMN_COUNT] = from_complex_field(beat >> (64 * part), 32)
    return z


# -----------------------------------------------------------------------------
# Basis beats
# -----------------------------------------------------------------------------

def cold_basis():
    basis = zero_matrix(USER_COUNT, COLUMN_COUNT)
    for column in range(COLUMN_COUNT):
        basis[column][column] = (UNIT_MANTISSA, 0)
    return basis


def format_basis_beats(basis):
    beats = []
    for user in range(USER_COUNT):
        beat = 0
        for column in range(COLUMN_COUNT):
            beat |= to_complex_field(basis[user][column], 16) << (32 * column)
        beats.append(beat)
    return beats


def parse_basis_beats(beats):
    return [[from_complex_field(beat >> (32 * column), 16) for column in range(COLUMN_COUNT)]
            for beat in beats]


# -----------------------------------------------------------------------------
# Reciprocal square root
# -----------------------------------------------------------------------------

def rsqrt_table_entry(index):
    # Exact form of floor(2^15 / sqrt((index + 0.5) / 128) + 0.5)
    limit = math.isqrt((1 << 40) // (2 * index + 1))
    odd = limit if limit % 2 else limit - 1
    return (odd + 1) // 2


RSQRT_TABLE = {index: rsqrt_table_entry(index) for index in range(32, 128)}


def rsqrt(dm):
    if not (1 << 15) <= dm < (1 << 17):
        raise ValueError("rsqrt input %d out of range" % dm)
    y0 = RSQRT_TABLE[dm >> 10]
    a = (y0 * y0) >> 15
    b = (dm * a) >> 17
    c = 3 * (1 << 15) - b
    return (y0 * c) >> 16


# -----------------------------------------------------------------------------
# Node phases A and B, reduce chain
# -----------------------------------------------------------------------------

def phase_a(rows, basis):
    ym = zero_matrix(ROWS_PER_NODE, COLUMN_COUNT)
    for row in range(ROWS_PER_NODE):
        for column in range(COLUMN_COUNT):
            accumulator = (0, 0)
            for user in range(USER_COUNT):
                accumulator = cadd(accumulator, cmul(rows[row][user], basis[user][column]))
            ym[row][column] = csat(crnd(accumulator, 13), 18)
    return ym


def phase_b(rows, ym, exponents, reference):
    partial = zero_matrix(USER_COUNT, COLUMN_COUNT)
    for user in range(USER_COUNT):
        for column in range(COLUMN_COUNT):
            accumulator = (0, 0)
            for row in range(ROWS_PER_NODE):
                product = cmul(conj(rows[row][user]), ym[row][column])
                shift = 2 * (reference - exponents[row])
                if shift < 0:
                    raise ValueError("row exponent above the reference exponent")
                accumulator = cadd(accumulator, cshift(product, shift))
            partial[user][column] = csat(accumulator, 32)
    return partial


def reduce_add(upstream, partial):
    return [[csat(cadd(upstream[user][column], partial[user][column]), 32)
             for column in range(COLUMN_COUNT)] for user in range(USER_COUNT)]


# -----------------------------------------------------------------------------
# Orthonormalizer
# -----------------------------------------------------------------------------

class Factor:
    """Factor of one group as sent in the three factor beats."""

    def __init__(self, f, exponents, shift, deficient, restart=0):
        self.f = f
        self.exponents = exponents
        self.shift = shift
        self.deficient = deficient
        self.restart = restart
        self.detail = {}

    def __eq__(self, other):
        return (self.f == other.f and self.exponents == other.exponents and self.shift == other.shift
                and self.deficient == other.deficient and self.restart == other.restart)

    def is_deficient(self, column):
        return bool((self.deficient >> column) & 1)

    def restart_row(self, column):
        return (column + self.restart) % USER_COUNT


def next_restart(restart, deficient):
    """Offset that a factor carries, from its group's offset before it."""
    return (restart + 1) % RESTART_COUNT if deficient else restart


def column_exponents(z):
    exponents = []
    for column in range(COLUMN_COUNT):
        largest = 0
        for user in range(USER_COUNT):
            for part in z[user][column]:
                largest = max(largest, magnitude_code(part))
        exponents.append(max(0, bitlen(largest) - 17))
    return exponents


def scale_columns(z, exponents):
    return [[cshift(z[user][column], exponents[column]) for column in range(COLUMN_COUNT)]
            for user in range(USER_COUNT)]


def orthonormalize(z, restart=0):
    # Column exponents
    exponents = column_exponents(z)
    scaled = scale_columns(z, exponents)

    # Gram matrix, upper triangle
    gram = zero_matrix(COLUMN_COUNT, COLUMN_COUNT)
    for i in range(COLUMN_COUNT):
        for j in range(i, COLUMN_COUNT):
            accumulator = (0, 0)
            for user in range(USER_COUNT):
                accumulator = cadd(accumulator, cmul(conj(scaled[user][i]), scaled[user][j]))
            gram[i][j] = accumulator

    # Gram shift
    largest_diagonal = max(gram[j][j][0] for j in range(COLUMN_COUNT))
    gram_shift = max(17, bitlen(largest_diagonal) - 17)
    if gram_shift % 2 == 0:
        gram_shift += 1

    # Only the upper triangle is held, so a lower entry is the conjugate of the shifted upper one
    g = zero_matrix(COLUMN_COUNT, COLUMN_COUNT)
    for i in range(COLUMN_COUNT):
        for j in range(i, COLUMN_COUNT):
            g[i][j] = cshift(gram[i][j], gram_shift)
            g[j][i] = conj(g[i][j])

    # Cholesky with pivot test
    lower = zero_matrix(COLUMN_COUNT, COLUMN_COUNT)
    pivot_shift = [0] * COLUMN_COUNT
    root = [0] * COLUMN_COUNT
    pivots = [0] * COLUMN_COUNT
    deficient = 0
    for j in range(COLUMN_COUNT):
        d = g[j][j][0] << 17
        for k in range(j):
            d -= lower[j][k][0] ** 2 + lower[j][k][1] ** 2
        pivots[j] = d
        if d < PIVOT_LIMIT:
            deficient |= 1 << j
            continue
        pivot_shift[j] = (34 - bitlen(d)) // 2
        dm = (d << (2 * pivot_shift[j])) >> 17
        root[j] = rsqrt(dm)
        for i in range(j + 1, COLUMN_COUNT):
            numerator = (g[i][j][0] << 17, g[i][j][1] << 17)
            for k in range(j):
                numerator = csub(numerator, cmul(lower[i][k], conj(lower[j][k])))
            numerator = csat(crnd(numerator, 17), 18)
            lower[i][j] = csat(crnd(cscale(numerator, root[j]), 15 - pivot_shift[j]), 18)

    # Shared factor exponent
    shared = max([pivot_shift[j] for j in range(COLUMN_COUNT) if not (deficient >> j) & 1] or [0])

    # Inverse factor
    f = zero_matrix(COLUMN_COUNT, COLUMN_COUNT)
    for j in range(COLUMN_COUNT):
        if (deficient >> j) & 1:
            continue
        f[j][j] = (root[j] >> (shared - pivot_shift[j]), 0)
        for i in range(j - 1, -1, -1):
            if (deficient >> i) & 1:
                continue
            accumulator = (0, 0)
            for m in range(i + 1, j + 1):
                accumulator = cadd(accumulator, cmul(conj(lower[m][i]), f[m][j]))
            a = csat(crnd(accumulator, 17), 18)
            rounded = crnd(cscale(a, root[i]), 15 - pivot_shift[i])
            f[i][j] = csat((-rounded[0], -rounded[1]), 18)

    # Write-back shift
    shift = (gram_shift + 17) // 2 - shared

    # Restart offset, moved on before a deficient factor uses it
    factor = Factor(f, exponents, shift, deficient, next_restart(restart, deficient))
    factor.detail = {
        "gram": gram,
        "gram_shift": gram_shift,
        "g": g,
        "pivots": pivots,
        "pivot_shift": pivot_shift,
        "root": root,
        "lower": lower,
        "shared": shared,
    }
    return factor


# -----------------------------------------------------------------------------
# Factor beats
# -----------------------------------------------------------------------------

def format_factor_beats(group, factor):
    f = factor.f
    header = lambda index: (index << 126) | ((group & 0x1F) << 121)
    beat0 = header(0)
    for j in range(COLUMN_COUNT):
        beat0 |= to_field(f[j][j][0], 18) << (18 * j)
    beat0 |= to_complex_field(f[0][1], 18) << 72
    beat0 |= factor.deficient << 108
    beat0 |= factor.shift << 112
    beat0 |= factor.restart << 117
    beat1 = header(1)
    beat1 |= to_complex_field(f[0][2], 18)
    beat1 |= to_complex_field(f[0][3], 18) << 36
    beat1 |= to_complex_field(f[1][2], 18) << 72
    beat1 |= factor.exponents[0] << 108
    beat1 |= factor.exponents[1] << 112
    beat2 = header(2)
    beat2 |= to_complex_field(f[1][3], 18)
    beat2 |= to_complex_field(f[2][3], 18) << 36
    beat2 |= factor.exponents[2] << 72
    beat2 |= factor.exponents[3] << 76
    return [beat0, beat1, beat2]


def parse_factor_beats(beats):
    beat0, beat1, beat2 = beats
    f = zero_matrix(COLUMN_COUNT, COLUMN_COUNT)
    for j in range(COLUMN_COUNT):
        f[j][j] = (from_field(beat0 >> (18 * j), 18), 0)
    f[0][1] = from_complex_field(beat0 >> 72, 18)
    f[0][2] = from_complex_field(beat1, 18)
    f[0][3] = from_complex_field(beat1 >> 36, 18)
    f[1][2] = from_complex_field(beat1 >> 72, 18)
    f[1][3] = from_complex_field(beat2, 18)
    f[2][3] = from_complex_field(beat2 >> 36, 18)
    exponents = [field(beat1, 108, 4), field(beat1, 112, 4), field(beat2, 72, 4), field(beat2, 76, 4)]
    factor = Factor(f, exponents, field(beat0, 112, 5), field(beat0, 108, 4), field(beat0, 117, 3))
    factor.detail = {"group": field(beat0, 121, 5),
                     "beat_index": [field(beat, 126, 2) for beat in beats]}
    return factor


# -----------------------------------------------------------------------------
# Phase C and basis write-back
# -----------------------------------------------------------------------------

def count_event(statistics, name):
    if statistics is not None:
        statistics[name] = statistics.get(name, 0) + 1


def write_back_truncated(accumulator, shift, statistics):
    shifted = cshift(accumulator, shift)

    # Truncation keeps the low 16 bits, so 1.0 and above wrap
    if csat(shifted, 16) != shifted:
        count_event(statistics, "basis_wraps")
    return (from_field(shifted[0], 16), from_field(shifted[1], 16))


def write_back_rounded_part(part, shift, statistics):
    truncated = part >> shift
    rounded = rnd_even(part, shift)
    tie = shift > 0 and part - (truncated << shift) == 1 << (shift - 1)

    # Ties by sign and by parity of the truncated value
    if tie:
        sign = "negative" if part < 0 else "positive"
        parity = "odd" if truncated & 1 else "even"
        count_event(statistics, "tie_%s_%s" % (sign, parity))

    # Limits of Q1.15, with ties that reach them
    if rounded > (1 << 15) - 1:
        count_event(statistics, "saturated_high")
        if truncated == (1 << 15) - 1:
            count_event(statistics, "rounded_into_saturation")
            if tie:
                count_event(statistics, "tie_at_positive_limit")
    if rounded == -(1 << 15):
        count_event(statistics, "most_negative_rounded")
        if tie:
            count_event(statistics, "tie_at_negative_limit")
    if rounded < -(1 << 15):
        count_event(statistics, "most_negative_saturated")
    return sat(rounded, 16)


def write_back_rounded(accumulator, shift, statistics):
    return tuple(write_back_rounded_part(part, shift, statistics) for part in accumulator)


WRITE_BACK = {TRUNCATION: write_back_truncated, HALF_EVEN: write_back_rounded}


def phase_c(z, factor, statistics=None, rounding=TRUNCATION):
    write_back = WRITE_BACK[rounding]
    scaled = scale_columns(z, factor.exponents)
    basis = zero_matrix(USER_COUNT, COLUMN_COUNT)
    for user in range(USER_COUNT):
        for j in range(COLUMN_COUNT):
            if factor.is_deficient(j):
                basis[user][j] = (UNIT_MANTISSA, 0) if user == factor.restart_row(j) else (0, 0)
                continue
            accumulator = (0, 0)
            for i in range(COLUMN_COUNT):
                accumulator = cadd(accumulator, cmul(scaled[user][i], factor.f[i][j]))
            basis[user][j] = write_back(accumulator, factor.shift, statistics)
    return basis


# -----------------------------------------------------------------------------
# Group iteration and tracker
# -----------------------------------------------------------------------------

def count_saturation(statistics, name, values, width):
    # Values at either limit are counted as saturated
    if statistics is None:
        return
    for row in values:
        for value in row:
            if max(magnitude_code(part) for part in value) == (1 << (width - 1)) - 1:
                statistics[name] = statistics.get(name, 0) + 1


def count_factor_limits(statistics, factor):
    if statistics is None:
        return
    for i in range(COLUMN_COUNT):
        for j in range(i, COLUMN_COUNT):
            if max(magnitude_code(part) for part in factor.f[i][j]) == (1 << 17) - 1:
                statistics["f_saturated"] = statistics.get("f_saturated", 0) + 1
            if factor.f[i][j][0] == -(1 << 17):
                statistics["f_real_low"] = statistics.get("f_real_low", 0) + 1


def chain_iteration(rows, exponents, reference, basis, statistics=None, rounding=TRUNCATION, restart=0):
    """One iteration of one group through all eight nodes, the orthonormalizer and phase C.

    restart is the group's restart offset before the iteration, and the
    factor returned carries the offset after it.
    """
    summed = zero_matrix(USER_COUNT, COLUMN_COUNT)
    node_results = []
    for node in range(NODE_COUNT):
        local = slice(ROWS_PER_NODE * node, ROWS_PER_NODE * node + ROWS_PER_NODE)
        ym = phase_a(rows[local], basis)
        partial = phase_b(rows[local], ym, exponents[local], reference)
        upstream = summed
        summed = reduce_add(upstream, partial)
        count_saturation(statistics, "ym_saturated", ym, 18)
        count_saturation(statistics, "z_saturated", summed, 32)
        node_results.append({"ym": ym, "partial": partial, "upstream": upstream, "output": summed})
    factor = orthonormalize(summed, restart)
    new_basis = phase_c(summed, factor, statistics, rounding)
    count_factor_limits(statistics, factor)
    if statistics is not None:
        statistics["deficient_columns"] = statistics.get("deficient_columns", 0) + bin(factor.deficient).count("1")
        statistics["iterations"] = statistics.get("iterations", 0) + 1
    return {"nodes": node_results, "z": summed, "factor": factor, "basis": new_basis}


def group_iteration(channel, group, basis, statistics=None, rounding=TRUNCATION, restart=0):
    return chain_iteration(channel.mantissa[group], channel.exponent[group], channel.reference[group],
                           basis, statistics, rounding, restart)


class TrackerResult:
    """Output beats and per-slot bases of one tracker run."""

    def __init__(self):
        self.beats = []
        self.bases = []
        self.factors = []
        self.channels = []
        self.statistics = {}
        self.restarts = [[] for _ in range(GROUP_COUNT)]


def run_tracker(groups, iterations, slots, rounding=TRUNCATION):
    if not 1 <= groups <= GROUP_COUNT or not 1 <= iterations <= 15:
        raise ValueError("GROUPS %d or ITERS %d out of range" % (groups, iterations))
    result = TrackerResult()

    # A configuration load starts every group cold, with restart offset 0
    basis = [cold_basis() for _ in range(GROUP_COUNT)]
    restart = [0] * GROUP_COUNT
    factor = [None] * GROUP_COUNT
    for slot_beats in slots:
        channel = SlotChannel(slot_beats)
        result.channels.append(channel)

        # Passes in group order, each from the basis the previous one left
        for _ in range(iterations):
            for group in range(groups):
                iteration = group_iteration(channel, group, basis[group], result.statistics, rounding,
                                            restart[group])
                basis[group] = iteration["basis"]
                factor[group] = iteration["factor"]
                restart[group] = factor[group].restart
                result.restarts[group].append(restart[group])

        # Readout in group order after the last pass
        result.bases.append([basis[group] for group in range(groups)])
        result.factors.append([factor[group] for group in range(groups)])
        for group in range(groups):
            for beat in format_basis_beats(basis[group]):
                result.beats.append((group, beat))
    return result


def expected_line(group, beat):
    return "%02x%032x" % (group, beat)
