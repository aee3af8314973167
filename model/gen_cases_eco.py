# -----------------------------------------------------------------------------
# gen_cases_eco.py : test cases of the rounded basis write-back
# -----------------------------------------------------------------------------

import os
import sys

import numpy

import gen_cases
import svd_model
import unit_vectors

ECO_ROOT = os.environ.get("SVD_ECO_CASE_ROOT", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases_eco"))
FROZEN_TRACKER_CASES = ("workload", "one_group", "exponent_spread", "deficient", "short", "descending", "full_scale",
                        "ym_limit")
SEARCH_LIMIT = 20000

# Write-back events that each directed case is made to reach, with the count
# that its search collects
DIRECTED_GOALS = {
    "ties": {"tie_positive_even": 2, "tie_positive_odd": 2, "tie_negative_even": 2, "tie_negative_odd": 2},
    "saturation": {"rounded_into_saturation": 2, "tie_at_positive_limit": 1, "saturated_high": 4},
    "most_negative": {"most_negative_rounded": 2, "tie_at_negative_limit": 1, "most_negative_saturated": 1},
}

DRIFT_GROUPS = 4
DRIFT_ITERATIONS = 15
DRIFT_SLOTS = 8
DRIFT_SINGULAR_VALUES = (1.0, 0.6, 0.36, 0.22)


# -----------------------------------------------------------------------------
# Directed groups
# -----------------------------------------------------------------------------

PHASES = ((1, 0), (0, 1), (-1, 0), (0, -1))


def power_of_two_entry(generator):
    """An odd multiple of a power of two below 2048 on one axis."""
    magnitude = int(generator.choice([1, 3, 5, 7])) << int(generator.integers(0, 9))
    real, imag = PHASES[int(generator.integers(0, 4))]
    return (real * magnitude, imag * magnitude)


def paired_rows(generator):
    """Rows in which user j meets only user j + 4, on two antennas of their own.

    The cold start then gives a diagonal factor, so every write-back value is
    a single product Zs_uj f_jj, and power-of-two entries leave it with many
    trailing zeros. Ties and values next to 1.0 in magnitude are then frequent.
    """
    rows = [(0, [(0, 0)] * svd_model.USER_COUNT) for _ in range(svd_model.ANTENNA_COUNT)]
    for column in range(svd_model.COLUMN_COUNT):
        for antenna in (8 * column + 2, 8 * column + 5):
            row = [(0, 0)] * svd_model.USER_COUNT
            row[column] = power_of_two_entry(generator)
            if generator.random() < 0.8:
                row[column + 4] = power_of_two_entry(generator)
            rows[antenna] = (0, row)
    return rows


def cold_start_events(slot_rows):
    statistics = {}
    rows = [row for _, row in slot_rows]
    exponents = [exponent for exponent, _ in slot_rows]
    svd_model.chain_iteration(rows, exponents, max(exponents), svd_model.cold_basis(), statistics,
                              svd_model.HALF_EVEN)
    return statistics


def search_groups(seed, goals):
    """Candidate groups in a fixed order, each kept where it adds an event still short of its goal."""
    generator = numpy.random.default_rng(seed)
    collected = {name: 0 for name in goals}
    groups = []
    for _ in range(SEARCH_LIMIT):
        candidate = paired_rows(generator)
        events = cold_start_events(candidate)
        if any(events.get(name, 0) and collected[name] < goal for name, goal in goals.items()):
            groups.append(candidate)
            for name in goals:
                collected[name] += events.get(name, 0)
        if all(collected[name] >= goal for name, goal in goals.items()):
            return groups
    raise RuntimeError("search %d stopped short of its goals: %s" % (seed, collected))


def write_directed_case(name, seed):
    groups = search_groups(seed, DIRECTED_GOALS[name])
    slot_rows = [gen_cases.zero_rows() for _ in range(svd_model.GROUP_COUNT)]
    slot_rows[:len(groups)] = groups

    # The second slot repeats the first, so the rounded basis feeds phase A
    slot = gen_cases.slot_beats(slot_rows)
    result = gen_cases.write_case(name, len(groups), 1, [slot, slot])
    print_events(name, result.statistics)


def print_events(name, statistics):
    names = sorted(key for key in statistics if key.startswith(("tie_", "saturated_", "rounded_", "most_negative")))
    print("    %s write-back events: %s" % (name, ", ".join("%s %d" % (key, statistics[key]) for key in names)
                                            or "none"))


# -----------------------------------------------------------------------------
# Drift on a static channel
# -----------------------------------------------------------------------------

def designed_group(generator):
    """Rank four with well separated singular values, so that the cold start converges within one slot."""
    shape = (svd_model.ANTENNA_COUNT, svd_model.COLUMN_COUNT)
    left, _ = numpy.linalg.qr(generator.standard_normal(shape) + 1j * generator.standard_normal(shape))
    shape = (svd_model.USER_COUNT, svd_model.COLUMN_COUNT)
    right, _ = numpy.linalg.qr(generator.standard_normal(shape) + 1j * generator.standard_normal(shape))
    h = left @ numpy.diag(DRIFT_SINGULAR_VALUES) @ right.conj().T
    return gen_cases.quantize_matrix(h * 2.0 ** generator.uniform(13.0, 16.0))


def basis_drift(result, groups, slot):
    """Largest change of an I or Q part, in LSB, from the first slot's basis to that of the given slot."""
    first = result.bases[0]
    later = result.bases[slot]
    return max(abs(later[group][user][column][part] - first[group][user][column][part])
               for group in range(groups) for user in range(svd_model.USER_COUNT)
               for column in range(svd_model.COLUMN_COUNT) for part in range(2))


def case_drift():
    generator = numpy.random.default_rng(1104)
    slot_rows = [designed_group(generator) for _ in range(svd_model.GROUP_COUNT)]
    slots = [gen_cases.slot_beats(slot_rows)] * DRIFT_SLOTS
    rounded = gen_cases.write_case("drift", DRIFT_GROUPS, DRIFT_ITERATIONS, slots)
    truncated = svd_model.run_tracker(DRIFT_GROUPS, DRIFT_ITERATIONS, slots, svd_model.TRUNCATION)
    print_events("drift", rounded.statistics)
    for rounding, result in ((svd_model.HALF_EVEN, rounded), (svd_model.TRUNCATION, truncated)):
        print("    drift by slot, %-10s %s LSB" % (rounding, " ".join("%3d" % basis_drift(result, DRIFT_GROUPS, slot)
                                                                    for slot in range(DRIFT_SLOTS))))
    print("FIGURE writeback_drift_lsb %d" % basis_drift(rounded, DRIFT_GROUPS, -1))
    print("FIGURE writeback_drift_truncation_lsb %d" % basis_drift(truncated, DRIFT_GROUPS, -1))


# -----------------------------------------------------------------------------
# Limit of Ym
# -----------------------------------------------------------------------------

# Rows of group 0 in the two slots of ym_clamp as (antenna, row), every row at
# exponent 8. Antenna 5 is orthogonal to antenna 4, so the first slot holds a
# basis whose column 0 sums to 14 LSB and whose column 1 sums to about
# -46665-46665j. In the second slot, antenna 0 holds -2048-2048j on every user
# and turns each column of Z towards the all-ones vector, scaled by the sum of
# the basis column. Column 0 is then weak, f01 clamps in I and Q, and column 1
# is written as -1-1j in every row. The second pass accumulates Yacc = 2^30 j
# from it in node 0's row 0, where sat18 clamps the Q part. Antenna 12 keeps
# column 0 of that pass off the all-ones vector, so that the factor depends on
# the clamped value.
YM_CLAMP_EXPONENT = 8
YM_CLAMP_ITERATIONS = 2
YM_CLAMP_ROWS = (
    (
        (4, [(2047, 0), (-1023, 0), (-1023, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]),
        (5, [(0, 0), (100, 0), (-100, 0), (-350, 350), (-150, 150), (-150, 150), (-150, 150), (-150, 150)]),
    ),
    (
        (0, [(-2048, -2048)] * svd_model.USER_COUNT),
        (12, [(0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (2047, 0)]),
    ),
)


def node_zero_beyond_limit(groups, iterations, slots):
    """Parts of node 0's Ym whose rounded value lies beyond 18 bits, before sat18."""
    basis = [svd_model.cold_basis() for _ in range(groups)]
    restart = [0] * groups
    beyond = []
    for slot, beats in enumerate(slots):
        channel = svd_model.SlotChannel(beats)
        for iteration in range(iterations):
            for group in range(groups):
                rows, _ = channel.node_rows(group, 0)
                for row in range(svd_model.ROWS_PER_NODE):
                    for column in range(svd_model.COLUMN_COUNT):
                        accumulator = (0, 0)
                        for user in range(svd_model.USER_COUNT):
                            product = svd_model.cmul(rows[row][user], basis[group][user][column])
                            accumulator = svd_model.cadd(accumulator, product)
                        for part, value in enumerate(svd_model.crnd(accumulator, 13)):
                            if svd_model.sat(value, 18) != value:
                                beyond.append((slot, iteration, group, row, column, "IQ"[part], value))
                result = svd_model.group_iteration(channel, group, basis[group], None, svd_model.HALF_EVEN,
                                                   restart[group])
                basis[group] = result["basis"]
                restart[group] = result["factor"].restart
    return beyond


def case_ym_clamp():
    slots = []
    for table in YM_CLAMP_ROWS:
        slot_rows = [gen_cases.zero_rows() for _ in range(svd_model.GROUP_COUNT)]
        for antenna, row in table:
            slot_rows[0][antenna] = (YM_CLAMP_EXPONENT, row)
        slots.append(gen_cases.slot_beats(slot_rows))
    gen_cases.write_case("ym_clamp", 1, YM_CLAMP_ITERATIONS, slots)

    # The case is kept only while node 0 clamps a Q part above the limit
    beyond = node_zero_beyond_limit(1, YM_CLAMP_ITERATIONS, slots)
    print("    ym_clamp Ym of node 0 beyond 18 bits: %s" % (", ".join(
        "slot %d pass %d group %d row %d column %d %s %d" % entry for entry in beyond) or "none"))
    if not any(part == "Q" and value > 0 for _, _, _, _, _, part, value in beyond):
        raise RuntimeError("ym_clamp does not reach the clamp of the Q part of Ym in node 0")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_frozen_tracker_cases():
    gen_cases.main(FROZEN_TRACKER_CASES)


def case_node():
    unit_vectors.write_node(os.path.join(ECO_ROOT, "node"), svd_model.HALF_EVEN)


CASES = {
    "frozen": case_frozen_tracker_cases,
    "restart": lambda: gen_cases.main(["restart"]),
    "rank4": lambda: gen_cases.main(["rank4"]),
    "node": case_node,
    "ties": lambda: write_directed_case("ties", 1101),
    "saturation": lambda: write_directed_case("saturation", 1102),
    "most_negative": lambda: write_directed_case("most_negative", 1103),
    "drift": case_drift,
    "ym_clamp": case_ym_clamp,
}


def main(names):
    gen_cases.CASE_ROOT = ECO_ROOT
    gen_cases.CASE_ROUNDING = svd_model.HALF_EVEN
    for name in names or CASES:
        if name not in CASES:
            sys.exit("unknown case %s, known: %s" % (name, " ".join(CASES)))
        CASES[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
