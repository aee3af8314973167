# -----------------------------------------------------------------------------
# gen_cases.py : writes tracker test cases into tests/cases
# -----------------------------------------------------------------------------

import os
import sys

import numpy

import float_reference
import svd_model

CASE_ROOT = os.environ.get("SVD_CASE_ROOT", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
CASE_ROUNDING = svd_model.TRUNCATION
MANTISSA_RMS_LOG2 = 10


# -----------------------------------------------------------------------------
# Channel generation
# -----------------------------------------------------------------------------

def steering(count, sine):
    return numpy.exp(1j * numpy.pi * numpy.arange(count) * sine)


class MultipathGroup:
    """Slowly varying multipath channel of one subcarrier group."""

    def __init__(self, generator, powers, noise_power, level_log2, antenna_spread_log2):
        self.generator = generator
        self.powers = numpy.array(powers)
        self.noise_power = noise_power
        paths = len(powers)

        # Arrival directions on distinct beams of the user array, which has only eight antennas
        beams = numpy.arange(-0.875, 1.0, 0.25)
        self.departure = generator.uniform(-0.9, 0.9, paths)
        self.arrival = generator.permutation(beams)[:paths] + generator.uniform(-0.05, 0.05, paths)

        # Rician gains with a strong steady part
        self.steady = numpy.exp(2j * numpy.pi * generator.uniform(0.0, 1.0, paths))
        self.scatter = self.complex_normal(paths)
        self.antenna_gain = 2.0 ** generator.uniform(0.0, antenna_spread_log2, svd_model.ANTENNA_COUNT)
        self.level = 2.0 ** level_log2

    def complex_normal(self, *shape):
        return (self.generator.standard_normal(shape) + 1j * self.generator.standard_normal(shape)) / numpy.sqrt(2)

    def advance(self, correlation=0.97, drift=0.005):
        paths = len(self.powers)
        self.scatter = correlation * self.scatter + numpy.sqrt(1 - correlation ** 2) * self.complex_normal(paths)
        self.steady *= numpy.exp(1j * self.generator.normal(0.0, 0.2, paths))
        self.departure += self.generator.normal(0.0, drift, paths)
        self.arrival += self.generator.normal(0.0, drift, paths)

    def matrix(self, rician_factor=5.0):
        gains = (numpy.sqrt(rician_factor) * self.steady + self.scatter) / numpy.sqrt(rician_factor + 1)
        h = numpy.zeros((svd_model.ANTENNA_COUNT, svd_model.USER_COUNT), dtype=complex)
        for path, power in enumerate(self.powers):
            bs = steering(svd_model.ANTENNA_COUNT, self.departure[path])
            ue = steering(svd_model.USER_COUNT, self.arrival[path])
            h += numpy.sqrt(power) * gains[path] * numpy.outer(bs, ue.conj())
        if self.noise_power > 0:
            h += numpy.sqrt(self.noise_power) * self.complex_normal(*h.shape)
        return h * self.antenna_gain[:, None] * self.level / numpy.sqrt(self.powers.sum())


def quantize_row(row, exponent=None):
    """Block floating point with a mantissa RMS near 2^10, the exponent raised where a part clips."""
    rms = numpy.sqrt(numpy.mean(numpy.abs(row) ** 2))
    if exponent is None:
        exponent = 0 if rms == 0 else int(numpy.clip(numpy.round(numpy.log2(rms) - MANTISSA_RMS_LOG2), 0, 15))
        while exponent < 15 and numpy.max(numpy.abs(numpy.concatenate([row.real, row.imag]))) / 2.0 ** exponent > 2047.5:
            exponent += 1
    exponent = int(exponent)
    scaled = row / 2.0 ** exponent
    real = numpy.clip(numpy.rint(scaled.real), -2048, 2047).astype(int)
    imag = numpy.clip(numpy.rint(scaled.imag), -2048, 2047).astype(int)
    return exponent, [(int(i), int(q)) for i, q in zip(real, imag)]


def quantize_matrix(h, exponents=None):
    rows = []
    for antenna in range(svd_model.ANTENNA_COUNT):
        forced = None if exponents is None else exponents[antenna]
        rows.append(quantize_row(h[antenna], forced))
    return rows


def rows_with_exponents(h, exponents):
    """Each row scaled to a mantissa RMS of 2^10 under its given exponent."""
    scaled = numpy.empty_like(h)
    for antenna in range(svd_model.ANTENNA_COUNT):
        rms = numpy.sqrt(numpy.mean(numpy.abs(h[antenna]) ** 2))
        scaled[antenna] = h[antenna] / rms * 2.0 ** (MANTISSA_RMS_LOG2 + exponents[antenna])
    return quantize_matrix(scaled, exponents)


def zero_rows():
    return [(0, [(0, 0)] * svd_model.USER_COUNT) for _ in range(svd_model.ANTENNA_COUNT)]


def workload_group(generator):
    return MultipathGroup(generator, powers=[1.0, 0.6, 0.4, 0.25, 0.02, 0.01], noise_power=1e-3,
                          level_log2=generator.uniform(11.0, 17.0), antenna_spread_log2=3.0)


# -----------------------------------------------------------------------------
# Slot beats and orders
# -----------------------------------------------------------------------------

def slot_beats(slot_rows):
    """Beats of one slot in group, antenna and half order from (exponent, row) pairs."""
    beats = []
    for group in range(svd_model.GROUP_COUNT):
        for antenna in range(svd_model.ANTENNA_COUNT):
            exponent, row = slot_rows[group][antenna]
            beats.extend(svd_model.channel_beats(group, antenna, exponent, row))
    return beats


def shuffled(beats, generator):
    return [beats[index] for index in generator.permutation(len(beats))]


def descending_antenna(beats):
    key = lambda beat: (-svd_model.field(beat, 100, 5), svd_model.field(beat, 105, 5), svd_model.field(beat, 110, 1))
    return sorted(beats, key=key)


# -----------------------------------------------------------------------------
# Case writer
# -----------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(name, groups, iterations, slots):
    """Runs the model on the ordered slots, writes the case and prints subspace errors."""
    folder = os.path.join(CASE_ROOT, name)
    os.makedirs(folder, exist_ok=True)
    result = svd_model.run_tracker(groups, iterations, slots, CASE_ROUNDING)
    write_lines(os.path.join(folder, "chan.hex"), ["%032x" % beat for slot in slots for beat in slot])
    write_lines(os.path.join(folder, "expect.hex"), [svd_model.expected_line(g, b) for g, b in result.beats])
    write_lines(os.path.join(folder, "config.hex"), ["%x" % groups, "%x" % iterations, "%x" % len(slots)])

    statistics = result.statistics
    print("%-16s GROUPS %2d ITERS %d slots %d: %d channel beats, %d basis beats, "
          "deficient columns %d, Ym at limit %d, Z at limit %d, f at limit %d (real part low %d), basis wraps %d"
          % (name, groups, iterations, len(slots), len(slots) * svd_model.SLOT_BEATS, len(result.beats),
             statistics.get("deficient_columns", 0), statistics.get("ym_saturated", 0),
             statistics.get("z_saturated", 0), statistics.get("f_saturated", 0),
             statistics.get("f_real_low", 0), statistics.get("basis_wraps", 0)))
    for slot, channel in enumerate(result.channels):
        subspace = []
        orthonormality = []
        deficient_groups = []
        for group in range(groups):
            basis = result.bases[slot][group]
            deficient = result.factors[slot][group].deficient
            if deficient:
                deficient_groups.append("%d:%x" % (group, deficient))
            h = float_reference.channel_array(channel, group)
            subspace.append(float_reference.subspace_error(basis, h, deficient))
            orthonormality.append(float_reference.orthonormality_error(basis, deficient))
        if groups <= 4:
            shown = ", ".join("%.4f" % value for value in subspace)
        else:
            shown = "median %.4f max %.4f" % (numpy.nanmedian(subspace), numpy.nanmax(subspace))
        print("    slot %d subspace error %s, orthonormality worst %.1f LSB, deficient masks %s"
              % (slot, shown, max(orthonormality), " ".join(deficient_groups) or "none"))
    return result


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def background_rows(generator):
    """Realistic rows for every group, used where a case leaves a group inactive."""
    return [quantize_matrix(workload_group(generator).matrix()) for _ in range(svd_model.GROUP_COUNT)]


def case_workload():
    generator = numpy.random.default_rng(1001)
    channels = [workload_group(generator) for _ in range(svd_model.GROUP_COUNT)]
    slots = []
    for _ in range(3):
        slot_rows = [quantize_matrix(channel.matrix()) for channel in channels]
        slots.append(shuffled(slot_beats(slot_rows), generator))
        for channel in channels:
            channel.advance()
    write_case("workload", 32, 2, slots)


def case_one_group():
    for iterations in (1, 2, 5):
        generator = numpy.random.default_rng(1002)
        slot_rows = background_rows(generator)
        slots = [shuffled(slot_beats(slot_rows), generator)]
        write_case("one_group_%d" % iterations, 1, iterations, slots)


def case_exponent_spread():
    generator = numpy.random.default_rng(1003)
    channels = [workload_group(generator) for _ in range(svd_model.GROUP_COUNT)]
    antennas = numpy.arange(svd_model.ANTENNA_COUNT)
    exponents = [
        antennas % 16,
        generator.integers(0, 16, svd_model.ANTENNA_COUNT),
        15 - antennas % 16,
        generator.integers(6, 10, svd_model.ANTENNA_COUNT),
    ]
    slots = []
    for _ in range(2):
        slot_rows = [quantize_matrix(channel.matrix()) for channel in channels]
        for group, group_exponents in enumerate(exponents):
            slot_rows[group] = rows_with_exponents(channels[group].matrix(), group_exponents)
        slots.append(shuffled(slot_beats(slot_rows), generator))
        for channel in channels:
            channel.advance()
    write_case("exponent_spread", 4, 2, slots)


def parallel_users(h, ratio, residual):
    """User 1 nearly a multiple of user 0, so the factor of a cold start has large entries."""
    h = h.copy()
    h[:, 1] = ratio * h[:, 0] + residual * h[:, 1]
    return h


def case_deficient():
    generator = numpy.random.default_rng(1004)
    channels = [workload_group(generator) for _ in range(svd_model.GROUP_COUNT)]
    for group, rank in ((2, 2), (3, 1)):
        channels[group] = MultipathGroup(generator, powers=[1.0, 0.6][:rank], noise_power=0.0,
                                         level_log2=14.0, antenna_spread_log2=2.0)

    # Group 4 draws from its own generator and leaves the draws of groups 0 to 3 alone
    parallel = workload_group(numpy.random.default_rng(1008))
    slots = []
    for slot in range(3):
        slot_rows = [quantize_matrix(channel.matrix()) for channel in channels]
        if slot == 1:
            slot_rows[1] = zero_rows()
        slot_rows[4] = quantize_matrix(parallel_users(parallel.matrix(), 1.5, 1.0 / 16))
        slots.append(shuffled(slot_beats(slot_rows), generator))
        for channel in channels:
            channel.advance()
        parallel.advance()
    write_case("deficient", 5, 2, slots)


def case_short():
    generator = numpy.random.default_rng(1005)
    channels = [workload_group(generator) for _ in range(svd_model.GROUP_COUNT)]
    slots = []
    for _ in range(2):
        slot_rows = [quantize_matrix(channel.matrix()) for channel in channels]
        slots.append(shuffled(slot_beats(slot_rows), generator))
        for channel in channels:
            channel.advance()
    write_case("short", 2, 1, slots)


def case_descending():
    generator = numpy.random.default_rng(1006)
    channels = [workload_group(generator) for _ in range(svd_model.GROUP_COUNT)]
    slots = []
    for _ in range(3):
        slot_rows = [quantize_matrix(channel.matrix()) for channel in channels]
        slots.append(descending_antenna(slot_beats(slot_rows)))
        for channel in channels:
            channel.advance(correlation=0.9)
    write_case("descending", 4, 1, slots)


def full_scale_rows(steps, exponent):
    """Rank-one rows at full scale, user u and antenna a rotated by a quarter turn per step."""
    rows = []
    for antenna in range(svd_model.ANTENNA_COUNT):
        row = []
        for user in range(svd_model.USER_COUNT):
            value = (1 + 1j) * 1j ** ((steps[user] + antenna) % 4)
            row.append((2047 * int(round(value.real)), 2047 * int(round(value.imag))))
        rows.append((exponent, row))
    return rows


def case_full_scale():
    # The second iteration saturates the reduce adder, in group 1 at both limits of I and Q
    generator = numpy.random.default_rng(1007)
    slot_rows = background_rows(generator)
    slot_rows[0] = full_scale_rows([0] * svd_model.USER_COUNT, 9)
    slot_rows[1] = full_scale_rows([0, 1, 2, 3, 0, 1, 2, 3], 4)
    slots = [shuffled(slot_beats(slot_rows), generator)]
    write_case("full_scale", 2, 2, slots)


# Group 0 rows of the first two slots of ym_limit as (antenna, exponent, row),
# found by a search on the model. The first slot leaves basis columns 0 and 1
# on users 0, 1 and 4 only. In the second, users 0, 1 and 4 are equal on every
# antenna and the other users are solved so that the factor has f01 at -2^17 in
# I and Q, f11 = 2^15 and sh = 13. Then V'_u1 = 4 (Z_u1 - 4 (1 + j) Z_u0) mod
# 2^16, and every row of Z has Z_u1 - 4 (1 + j) Z_u0 at an odd multiple of 2^13
# in I and Q, so column 1 wraps to -1-1j in all eight rows.
YM_LIMIT_ROWS = (
    (
        (8, 0, [(1038, 0), (-173, 1121), (0, 0), (0, 0), (-908, -725), (0, 0), (0, 0), (0, 0)]),
        (9, 0, [(0, 0), (1183, 0), (0, 0), (0, 0), (-160, 878), (0, 0), (0, 0), (0, 0)]),
        (10, 0, [(0, 0), (0, 0), (0, 0), (0, 0), (1362, 0), (0, 0), (0, 0), (0, 0)]),
    ),
    (
        (12, 4, [(70, -75), (70, -75), (80, 74), (-80, -74), (70, -75), (80, 74), (74, -80), (-74, 80)]),
        (13, 4, [(-1, 1), (-1, 1), (-28, 8), (28, -8), (-1, 1), (-28, 8), (8, 28), (-8, -28)]),
        (14, 4, [(1, 0), (1, 0), (90, 453), (-585, 565), (1, 0), (-586, -287), (354, 40), (1239, -152)]),
        (15, 4, [(0, 1), (0, 1), (-453, 90), (-565, -585), (0, 1), (287, -586), (-39, 354), (152, 1239)]),
        (16, 4, [(-1, 0), (-1, 0), (-90, -453), (586, -565), (-1, 0), (586, 287), (-353, -39), (-1239, 153)]),
        (17, 4, [(0, -1), (0, -1), (453, -89), (564, 586), (0, -1), (-288, 586), (39, -353), (-153, -1239)]),
        (18, 3, [(-38, 5), (-38, 5), (0, 0), (0, 0), (-38, 5), (0, 0), (0, 0), (0, 0)]),
        (19, 3, [(-26, 24), (-26, 24), (0, 0), (0, 0), (-26, 24), (0, 0), (0, 0), (0, 0)]),
    ),
)


def case_ym_limit():
    # The third slot puts -2048-2048j on every user of antenna 0, so that node 0
    # accumulates Yacc = 2^30 j against the wrapped column and Ym_01 saturates
    generator = numpy.random.default_rng(1009)
    slots = []
    for table in YM_LIMIT_ROWS:
        slot_rows = [zero_rows() for _ in range(svd_model.GROUP_COUNT)]
        for antenna, exponent, row in table:
            slot_rows[0][antenna] = (exponent, row)
        slots.append(slot_beats(slot_rows))

    slot_rows = [zero_rows() for _ in range(svd_model.GROUP_COUNT)]
    slot_rows[0] = quantize_matrix(workload_group(generator).matrix())
    exponent = max(row_exponent for row_exponent, _ in slot_rows[0])
    slot_rows[0][0] = (exponent, [(-2048, -2048)] * svd_model.USER_COUNT)
    slots.append(slot_beats(slot_rows))
    write_case("ym_limit", 1, 1, slots)


# Rows of antennas 0 to 3 on which column 3 of a cold start is deficient, and
# stays so where it restarts from e_3 every time
RESTART_ROWS = (
    [(1000, 0), (0, 0), (0, 0), (1000, 0), (0, 0), (0, 0), (0, 0), (0, 0)],
    [(0, 0), (777, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)],
    [(0, 0), (0, 0), (480, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)],
    [(40, 0), (0, 0), (0, 0), (-40, 0), (277, 0), (0, 0), (0, 0), (0, 0)],
)


def case_restart():
    slot_rows = [zero_rows() for _ in range(svd_model.GROUP_COUNT)]
    for antenna, row in enumerate(RESTART_ROWS):
        slot_rows[0][antenna] = (0, list(row))
    write_case("restart", 1, 15, [slot_beats(slot_rows)] * 3)


RANK4_GROUPS = 6
RANK4_ITERATIONS = 3
RANK4_SLOTS = 2
RANK4_SPREAD = (3.0, 6.0)
RANK4_EXPONENT = 3


def unitary_columns(generator, rows, columns):
    shape = (rows, columns)
    q, r = numpy.linalg.qr(generator.standard_normal(shape) + 1j * generator.standard_normal(shape))
    return q * (numpy.diag(r) / numpy.abs(numpy.diag(r)))[None, :]


def rank4_rows(generator, spread):
    """Random singular vectors, singular values spread evenly in log from 1 down to 1 / spread."""
    left = unitary_columns(generator, svd_model.ANTENNA_COUNT, svd_model.COLUMN_COUNT)
    right = unitary_columns(generator, svd_model.USER_COUNT, svd_model.COLUMN_COUNT)
    singular = spread ** -(numpy.arange(svd_model.COLUMN_COUNT) / (svd_model.COLUMN_COUNT - 1.0))
    h = left @ numpy.diag(singular) @ right.conj().T
    h *= 2.0 ** (MANTISSA_RMS_LOG2 + RANK4_EXPONENT) / numpy.sqrt(numpy.mean(numpy.abs(h) ** 2))
    return quantize_matrix(h, [RANK4_EXPONENT] * svd_model.ANTENNA_COUNT)


def case_rank4():
    # Seed 1012 gives group 1 a column 3 that stays deficient where every restart is from e_3
    generator = numpy.random.default_rng(1012)
    slot_rows = [zero_rows() for _ in range(svd_model.GROUP_COUNT)]
    for group in range(RANK4_GROUPS):
        slot_rows[group] = rank4_rows(generator, generator.uniform(*RANK4_SPREAD))
    write_case("rank4", RANK4_GROUPS, RANK4_ITERATIONS, [slot_beats(slot_rows)] * RANK4_SLOTS)


CASES = {
    "workload": case_workload,
    "one_group": case_one_group,
    "exponent_spread": case_exponent_spread,
    "deficient": case_deficient,
    "short": case_short,
    "descending": case_descending,
    "full_scale": case_full_scale,
    "ym_limit": case_ym_limit,
    "restart": case_restart,
    "rank4": case_rank4,
}


def main(names):
    for name in names or CASES:
        if name not in CASES:
            sys.exit("unknown case %s, known: %s" % (name, " ".join(CASES)))
        CASES[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
