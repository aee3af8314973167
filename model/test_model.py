# -----------------------------------------------------------------------------
# test_model.py : self-test of the reference model and cases
# -----------------------------------------------------------------------------

import math
import os
import sys

import numpy

import float_reference
import gen_cases
import gen_cases_eco
import svd_model
import unit_vectors

TRACKER_CASES = ("workload", "one_group_1", "one_group_2", "one_group_5", "exponent_spread", "deficient", "short",
                 "descending", "full_scale", "ym_limit", "restart", "rank4")
RSQRT_ERROR_LIMIT = 2.0 ** -13
ORTHONORMALITY_LIMIT_LSB = 12.0
SUBSPACE_LIMIT = 1e-3
CONVERGENCE_ITERATIONS = 15

ECO_TRACKER_CASES = TRACKER_CASES + ("ties", "saturation", "most_negative", "drift", "ym_clamp")

# Cases of the restart rule, with the restart offset that each factor carries,
# per group in pass order, where it is not 0 throughout
RESTART_CASES = ("restart", "rank4")
RESTART_SEQUENCES = {
    "restart": {0: [1] * 45},
    "rank4": {1: [1, 2, 3, 3, 3, 3]},
}
ALIGNMENT_LIMIT = 1e-3

# Limits that a case is made to reach, as model statistics
CASE_REACHES = {
    "deficient": ["f_real_low"],
    "full_scale": ["z_saturated"],
    "ym_limit": ["ym_saturated"],
}

# Under the rounded write-back, ym_limit no longer wraps a column to -1-1j,
# and ym_clamp reaches the limit of Ym instead
ECO_CASE_REACHES = {
    "deficient": ["f_real_low"],
    "full_scale": ["z_saturated"],
    "ym_clamp": ["ym_saturated"],
}
for name, goals in gen_cases_eco.DIRECTED_GOALS.items():
    ECO_CASE_REACHES[name] = list(goals)

failures = []


def check(condition, message):
    print("%s  %s" % ("pass" if condition else "FAIL", message))
    if not condition:
        failures.append(message)


# -----------------------------------------------------------------------------
# Known tiny cases
# -----------------------------------------------------------------------------

def test_beats():
    # Channel beat assembled by hand from the field table
    beat = svd_model.format_channel_beat(1, 2, 1, 3, [(1, -1), (0, 0), (0, 0), (0, 0)])
    check("%032x" % beat == "00004223000000000000000000fff001", "channel beat fields %032x" % beat)
    fields = svd_model.parse_channel_beat(beat)
    check((fields["group"], fields["antenna"], fields["half"], fields["exponent"], fields["entries"][0])
          == (1, 2, 1, 3, (1, -1)), "channel beat parse")

    # Command, Z, partial, factor and basis beats round trip on random values
    generator = numpy.random.default_rng(3001)
    command = dict(ab_valid=1, ab_group=17, ab_exponent=9, ab_cold=1, c_valid=1, c_group=30, swap=1,
                   read_valid=1, read_group=5)
    check(svd_model.parse_command_beat(svd_model.format_command_beat(**command)) == command, "command beat round trip")
    check(svd_model.format_command_beat(ab_valid=1, ab_group=3, ab_exponent=15) == 0x3C7, "command beat fields")
    z = [[(int(generator.integers(-2 ** 31, 2 ** 31)), int(generator.integers(-2 ** 31, 2 ** 31)))
          for _ in range(4)] for _ in range(8)]
    check(svd_model.parse_partial_beats(svd_model.format_partial_beats(z)) == z, "partial beat round trip")
    check(svd_model.parse_z_beats(svd_model.format_z_beats(6, z)) == z, "Z beat round trip")
    check(svd_model.format_z_beat(3, 5, (-1, 2)) == (3 << 69) | (5 << 64) | (2 << 32) | 0xFFFFFFFF, "Z beat fields")
    factor = svd_model.orthonormalize(z)
    parsed = svd_model.parse_factor_beats(svd_model.format_factor_beats(21, factor))
    check(parsed == factor and parsed.detail["group"] == 21 and parsed.detail["beat_index"] == [0, 1, 2],
          "factor beat round trip")
    basis = [[(int(generator.integers(-2 ** 15, 2 ** 15)), int(generator.integers(-2 ** 15, 2 ** 15)))
              for _ in range(4)] for _ in range(8)]
    check(svd_model.parse_basis_beats(svd_model.format_basis_beats(basis)) == basis, "basis beat round trip")
    check(svd_model.format_basis_beats(svd_model.cold_basis())[1] == 0x7FFF << 32, "cold basis row 1")


def test_node_tiny():
    # Row 0 holds 1 at user 0, so Yacc_00 = 0x7FFF and Ym_00 = (32767 + 4096) >> 13 = 4
    rows = [[(1, 0)] + [(0, 0)] * 7, [(-1, 0)] + [(0, 0)] * 7, [(0, 0)] * 8, [(0, 0)] * 8]
    ym = svd_model.phase_a(rows, svd_model.cold_basis())
    check(ym[0] == [(4, 0), (0, 0), (0, 0), (0, 0)] and ym[1][0] == (-4, 0), "phase A unit row gives Ym 4")

    # conj(1) x 4 + conj(-1) x -4 = 8 at equal exponents, and 1 + 4 with row 0 shifted by 2
    check(svd_model.phase_b(rows, ym, [5, 5, 0, 0], 5)[0][0] == (8, 0), "phase B aligned sum")
    check(svd_model.phase_b(rows, ym, [4, 5, 0, 0], 5)[0][0] == (5, 0), "phase B shift by 2")
    # Four terms of -4 shifted by 4, 0, 0 and 2 give -1 - 4 - 4 - 1
    negative = [[(-1, 0)] + [(0, 0)] * 7] * 4
    ym_four = [[(4, 0)] * 4] * 4
    check(svd_model.phase_b(negative, ym_four, [3, 5, 5, 4], 5)[0][0] == (-10, 0), "phase B negative shifts")
    upstream = [[((1 << 31) - 1, -(1 << 31))] * 4 for _ in range(8)]
    partial = [[(1, -1)] * 4 for _ in range(8)]
    check(svd_model.reduce_add(upstream, partial)[0][0] == ((1 << 31) - 1, -(1 << 31)), "reduce saturation")


def test_ortho_tiny():
    # Zero Z: every column deficient, shift (17 + 17) / 2, offset 0 moved on to 1, unit basis shifted down a row
    factor = svd_model.orthonormalize(svd_model.zero_matrix(8, 4))
    check(factor.deficient == 0xF and factor.shift == 17 and factor.exponents == [0] * 4 and factor.restart == 1
          and all(entry == (0, 0) for row in factor.f for entry in row), "zero Z is deficient")
    shifted = [svd_model.cold_basis()[-1]] + svd_model.cold_basis()[:-1]
    check(svd_model.phase_c(svd_model.zero_matrix(8, 4), factor) == shifted, "zero Z gives e_1 to e_4")

    # Z_jj = 2^20: s 4, t 17, d 2^32, k 0, dm 2^15, rm 65531, sh 17, V'_jj = 2^16 x 65531 >> 17 = 32765
    z = svd_model.zero_matrix(8, 4)
    for j in range(4):
        z[j][j] = (1 << 20, 0)
    factor = svd_model.orthonormalize(z)
    check(factor.exponents == [4] * 4 and factor.detail["gram_shift"] == 17 and factor.shift == 17
          and factor.deficient == 0, "diagonal Z exponents and shifts")
    check([factor.f[j][j] for j in range(4)] == [(65531, 0)] * 4, "diagonal Z factor 65531")
    basis = svd_model.phase_c(z, factor)
    check(all(basis[u][j] == ((32765, 0) if u == j else (0, 0)) for u in range(8) for j in range(4)),
          "diagonal Z basis 32765")

    # Only column 0 carries energy, and -2^25 needs 26 bits, so s_0 is 8 and Zs is -2^17
    z = svd_model.zero_matrix(8, 4)
    z[2][0] = (0, -(1 << 25))
    factor = svd_model.orthonormalize(z)
    check(factor.deficient == 0xE and factor.exponents == [8, 0, 0, 0], "single column keeps column 0")


# -----------------------------------------------------------------------------
# Restart offset
# -----------------------------------------------------------------------------

def test_restart():
    # A zero Z nine times in a row moves the offset through 1 to 7, 0 and 1
    z = svd_model.zero_matrix(8, 4)
    restart = 0
    offsets = []
    misplaced = 0
    for _ in range(9):
        factor = svd_model.orthonormalize(z, restart)
        restart = factor.restart
        offsets.append(restart)
        basis = svd_model.phase_c(z, factor)
        rounded = svd_model.phase_c(z, factor, rounding=svd_model.HALF_EVEN)
        for j in range(4):
            column = [(svd_model.UNIT_MANTISSA, 0) if u == (j + restart) % 8 else (0, 0) for u in range(8)]
            misplaced += [basis[u][j] for u in range(8)] != column
            misplaced += [rounded[u][j] for u in range(8)] != column
    check(offsets == [1, 2, 3, 4, 5, 6, 7, 0, 1] and misplaced == 0,
          "zero Z restart offsets %s, %d deficient columns off row (j + r) mod 8" % (offsets, misplaced))

    # Offset 6 before a zero Z of group 2: r 7 in [119:117], mask f, sh 17
    factor = svd_model.orthonormalize(z, 6)
    beat = svd_model.format_factor_beats(2, factor)[0]
    check("%032x" % beat == "04f1f000000000000000000000000000", "factor beat 0 with restart offset %032x" % beat)
    check(svd_model.parse_factor_beats(svd_model.format_factor_beats(2, factor)).restart == 7,
          "restart offset parsed from factor beat 0")

    # A factor without a deficient column keeps the offset
    z = svd_model.zero_matrix(8, 4)
    for j in range(4):
        z[j][j] = (1 << 20, 0)
    factor = svd_model.orthonormalize(z, 5)
    check(factor.deficient == 0 and factor.restart == 5, "full-rank Z keeps restart offset 5")


# -----------------------------------------------------------------------------
# Rounded write-back
# -----------------------------------------------------------------------------

def test_rounding():
    # Values in LSB of Q1.15 at sh 13, each with the result of the new rule
    shift = 13
    values = (
        (2.5, 2), (3.5, 4), (-2.5, -2), (-3.5, -4), (0.5, 0), (-0.5, 0), (2.5 + 2 ** -13, 3), (-2.5 - 2 ** -13, -3),
        (32766.5, 32766), (32767.4, 32767), (32767.5, 32767), (32768.0, 32767), (40000.0, 32767),
        (-32767.4, -32767), (-32767.5, -32768), (-32768.0, -32768), (-32768.5, -32768), (-32769.5, -32768),
        (-50000.0, -32768),
    )
    results = [svd_model.write_back_rounded_part(int(value * 2 ** shift), shift, None) for value, _ in values]
    wrong = ["%s gives %d" % (value, result) for (value, expected), result in zip(values, results) if result != expected]
    check(not wrong, "rounded write-back of %d values by hand: %s" % (len(values), ", ".join(wrong) or "all match"))

    # The diagonal Z of the tiny orthonormalizer test gives 32765.5, kept as 32765 by truncation and raised to 32766
    z = svd_model.zero_matrix(8, 4)
    for j in range(4):
        z[j][j] = (1 << 20, 0)
    factor = svd_model.orthonormalize(z)
    truncated = svd_model.phase_c(z, factor)
    rounded = svd_model.phase_c(z, factor, rounding=svd_model.HALF_EVEN)
    check(truncated[0][0] == (32765, 0) and rounded[0][0] == (32766, 0) and rounded[1][0] == (0, 0),
          "diagonal Z basis 32765 truncated and 32766 rounded")


# -----------------------------------------------------------------------------
# Reciprocal square root
# -----------------------------------------------------------------------------

def test_rsqrt():
    # y0 = 65030, a = 129055, b = 32263, c = 66041, rm = 65531
    check(svd_model.RSQRT_TABLE[32] == 65030 and svd_model.rsqrt(1 << 15) == 65531, "rsqrt of 2^15 by hand")
    table_matches = all(svd_model.RSQRT_TABLE[n] == math.floor(2 ** 15 / math.sqrt((n + 0.5) / 128) + 0.5)
                        for n in range(32, 128))
    check(table_matches, "rsqrt table equals its floating-point definition")
    worst = 0.0
    worst_input = 0
    worst_lsb = 0.0
    low = 1 << 20
    high = 0
    for dm in range(1 << 15, 1 << 17):
        rm = svd_model.rsqrt(dm)
        exact = 2 ** 15 / math.sqrt(dm / 2 ** 17)
        error = abs(rm - exact) / exact
        worst_lsb = max(worst_lsb, abs(rm - exact))
        if error > worst:
            worst = error
            worst_input = dm
        low = min(low, rm)
        high = max(high, rm)
    check(worst < RSQRT_ERROR_LIMIT, "rsqrt worst relative error %.3g (2^%.2f, %.1f LSB) at dm %d"
          % (worst, math.log2(worst), worst_lsb, worst_input))
    check((1 << 15) <= low and high <= (1 << 16), "rsqrt output range %d to %d" % (low, high))


# -----------------------------------------------------------------------------
# Floating-point convergence
# -----------------------------------------------------------------------------

def test_convergence():
    generator = numpy.random.default_rng(3002)
    channels = [gen_cases.workload_group(generator) for _ in range(svd_model.GROUP_COUNT)]
    slot_rows = [gen_cases.quantize_matrix(channel.matrix()) for channel in channels]
    result = svd_model.run_tracker(8, CONVERGENCE_ITERATIONS, [gen_cases.slot_beats(slot_rows)])
    channel = result.channels[0]
    orthonormality = []
    subspace = []
    for group in range(8):
        factor = result.factors[0][group]
        check(factor.deficient == 0, "group %d converged without a deficient column" % group)
        basis = result.bases[0][group]
        orthonormality.append(float_reference.orthonormality_error(basis))
        h = float_reference.channel_array(channel, group)
        subspace.append(float_reference.subspace_error(basis, h))
        _, singular = float_reference.dominant_subspace(h)
        print("      group %d  s4/s1 %.3f  s5/s4 %.3f  subspace error %.2e  orthonormality %.1f LSB"
              % (group, singular[3] / singular[0], singular[4] / singular[3], subspace[-1], orthonormality[-1]))
    check(max(orthonormality) < ORTHONORMALITY_LIMIT_LSB, "orthonormal within %.1f LSB after %d iterations"
          % (max(orthonormality), CONVERGENCE_ITERATIONS))
    check(max(subspace) < SUBSPACE_LIMIT, "dominant subspace error %.2e after %d iterations"
          % (max(subspace), CONVERGENCE_ITERATIONS))


# -----------------------------------------------------------------------------
# Stored cases
# -----------------------------------------------------------------------------

def check_case(folder, rounding=svd_model.TRUNCATION, reaches=CASE_REACHES):
    name = os.path.basename(os.path.normpath(folder))
    label = name if rounding == svd_model.TRUNCATION else "%s (%s)" % (name, rounding)
    try:
        config = [int(line, 16) for line in unit_vectors.read_lines(os.path.join(folder, "config.hex"))]
        chan = unit_vectors.read_lines(os.path.join(folder, "chan.hex"))
        expect = unit_vectors.read_lines(os.path.join(folder, "expect.hex"))
    except (OSError, ValueError) as error:
        check(False, "case %s unreadable: %s" % (label, error))
        return
    groups, iterations, slot_count = config
    widths_ok = all(len(line) == 32 for line in chan) and all(len(line) == 34 for line in expect)
    check(len(chan) == slot_count * svd_model.SLOT_BEATS and widths_ok, "case %s line counts and widths" % label)
    beats = [int(line, 16) for line in chan]
    slots = [beats[index:index + svd_model.SLOT_BEATS] for index in range(0, len(beats), svd_model.SLOT_BEATS)]
    try:
        result = svd_model.run_tracker(groups, iterations, slots, rounding)
    except ValueError as error:
        check(False, "case %s rejected by the model: %s" % (label, error))
        return
    computed = [svd_model.expected_line(group, beat) for group, beat in result.beats]
    mismatches = [index for index in range(max(len(computed), len(expect)))
                  if index >= len(computed) or index >= len(expect) or computed[index] != expect[index]]
    detail = ""
    if mismatches:
        first = mismatches[0]
        detail = ", first at line %d: file %s model %s" % (
            first + 1, expect[first] if first < len(expect) else "none",
            computed[first] if first < len(computed) else "none")
    check(not mismatches, "case %s: %d expected beats, %d differ%s" % (label, len(expect), len(mismatches), detail))
    for event in reaches.get(name, []):
        reached = result.statistics.get(event, 0)
        check(reached > 0, "case %s reaches %s %d times" % (label, event, reached))


def test_cases(folders, rounding=svd_model.TRUNCATION, reaches=CASE_REACHES):
    for folder in folders:
        check_case(folder, rounding, reaches)


def read_case(folder):
    groups, iterations, slot_count = [int(line, 16) for line in
                                      unit_vectors.read_lines(os.path.join(folder, "config.hex"))]
    beats = [int(line, 16) for line in unit_vectors.read_lines(os.path.join(folder, "chan.hex"))]
    slots = [beats[index:index + svd_model.SLOT_BEATS] for index in range(0, len(beats), svd_model.SLOT_BEATS)]
    if len(slots) != slot_count:
        raise ValueError("%d slots for %d in config.hex" % (len(slots), slot_count))
    return groups, iterations, slots


def check_tracking(folder, rounding=svd_model.TRUNCATION):
    """Last slot's bases against the channel's right singular vectors, and the restart offsets."""
    name = os.path.basename(os.path.normpath(folder))
    label = "%s (%s)" % (name, rounding)
    try:
        groups, iterations, slots = read_case(folder)
        result = svd_model.run_tracker(groups, iterations, slots, rounding)
    except (OSError, ValueError) as error:
        check(False, "case %s unreadable: %s" % (label, error))
        return
    channel = result.channels[-1]
    orthonormality = []
    alignment = []
    for group in range(groups):
        basis = result.bases[-1][group]
        orthonormality.append(float_reference.orthonormality_error(basis))
        dominant, _ = float_reference.dominant_subspace(float_reference.channel_array(channel, group))
        columns = float_reference.basis_array(basis)
        inner = numpy.abs(numpy.sum(dominant.conj() * columns, axis=0)) / numpy.linalg.norm(columns, axis=0)
        alignment.append(float(numpy.max(1.0 - inner)))
    worst = int(numpy.argmax(alignment))
    check(max(orthonormality) < ORTHONORMALITY_LIMIT_LSB, "case %s last slot orthonormal within %.1f LSB, worst %.1f"
          % (label, ORTHONORMALITY_LIMIT_LSB, max(orthonormality)))
    check(max(alignment) < ALIGNMENT_LIMIT, "case %s last slot aligned, 1 - |<v_j, V_j>| below %.0e, worst %.2e "
          "in group %d" % (label, ALIGNMENT_LIMIT, max(alignment), worst))
    expected = [RESTART_SEQUENCES[name].get(group, [0] * len(result.restarts[group])) for group in range(groups)]
    wrong = [group for group in range(groups) if result.restarts[group] != expected[group]]
    shown = ", ".join("group %d %s" % (group, result.restarts[group]) for group in wrong[:2])
    check(not wrong, "case %s restart offsets of %d groups as expected%s" % (label, groups, shown and ", not " + shown))


def test_unit_vectors():
    count, errors = unit_vectors.check_ortho()
    check(count > 0 and not errors, "ortho vectors: %d groups, %s" % (count, errors[:3] or "all match"))
    count, errors = unit_vectors.check_node()
    check(count > 0 and not errors, "node vectors: %d groups, %s" % (count, errors[:3] or "all match"))
    count, errors = unit_vectors.check_node(os.path.join(gen_cases_eco.ECO_ROOT, "node"), svd_model.HALF_EVEN)
    check(count > 0 and not errors, "rounded node vectors: %d groups, %s" % (count, errors[:3] or "all match"))


def main(arguments):
    usage = "usage: test_model.py [--cases FOLDER ... | --rounded-cases FOLDER ...]"
    if arguments[:1] == ["--cases"]:
        if len(arguments) < 2:
            sys.exit(usage)
        test_cases(arguments[1:])
    elif arguments[:1] == ["--rounded-cases"]:
        if len(arguments) < 2:
            sys.exit(usage)
        test_cases(arguments[1:], svd_model.HALF_EVEN, ECO_CASE_REACHES)
    elif arguments:
        sys.exit(usage)
    else:
        test_beats()
        test_node_tiny()
        test_ortho_tiny()
        test_rsqrt()
        test_restart()
        test_convergence()
        test_rounding()
        test_cases([os.path.join(gen_cases.CASE_ROOT, name) for name in TRACKER_CASES])
        test_cases([os.path.join(gen_cases_eco.ECO_ROOT, name) for name in ECO_TRACKER_CASES], svd_model.HALF_EVEN,
                   ECO_CASE_REACHES)
        for name in RESTART_CASES:
            check_tracking(os.path.join(gen_cases.CASE_ROOT, name))
            check_tracking(os.path.join(gen_cases_eco.ECO_ROOT, name), svd_model.HALF_EVEN)
        test_unit_vectors()
    print("%d failures" % len(failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
