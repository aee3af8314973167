# -----------------------------------------------------------------------------
# writeback_parts.py : write-back values before rounding for each basis beat
# -----------------------------------------------------------------------------

import multiprocessing
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import svd_model

QUOTIENT_BITS = 29
ROUNDED_BIT   = 31
HALF_BIT      = 30
STICKY_BIT    = 29
WORKERS       = 4


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def part_field(value, shift):
    """One part as {rounded, bit sh - 1, any bit below it, x >>> sh}."""
    quotient = value >> shift
    half = (value >> (shift - 1)) & 1
    sticky = int(value & ((1 << (shift - 1)) - 1) != 0)
    if not -(1 << (QUOTIENT_BITS - 1)) <= quotient < 1 << (QUOTIENT_BITS - 1):
        raise ValueError("x >>> sh of %d does not fit %d bits" % (quotient, QUOTIENT_BITS))
    return (1 << ROUNDED_BIT) | (half << HALF_BIT) | (sticky << STICKY_BIT) | svd_model.to_field(quotient, QUOTIENT_BITS)


def rule_of_section_14(field):
    """The stored part that the rule gives for a field, written apart from the model's own rounding."""
    quotient = svd_model.from_field(field, QUOTIENT_BITS)
    half = (field >> HALF_BIT) & 1
    sticky = (field >> STICKY_BIT) & 1
    if half and (sticky or quotient & 1):
        quotient += 1
    return svd_model.sat(quotient, 16)


def readout_lines(iteration):
    """Eight lines, one for each basis beat of the group, parts in beat order."""
    factor = iteration["factor"]
    scaled = svd_model.scale_columns(iteration["z"], factor.exponents)
    lines = []
    for user in range(svd_model.USER_COUNT):
        line = 0
        for column in range(svd_model.COLUMN_COUNT):
            if factor.is_deficient(column):
                continue
            accumulator = (0, 0)
            for i in range(svd_model.COLUMN_COUNT):
                accumulator = svd_model.cadd(accumulator, svd_model.cmul(scaled[user][i], factor.f[i][column]))
            for part in range(2):
                field = part_field(accumulator[part], factor.shift)
                if rule_of_section_14(field) != iteration["basis"][user][column][part]:
                    raise ValueError("model and rule differ at user %d column %d part %d" % (user, column, part))
                line |= field << (32 * (2 * column + part))
        lines.append(line)
    return lines


def write_case(case_folder, out_folder, name):
    groups, iterations, slot_count = read_hex(os.path.join(case_folder, name, "config.hex"))
    beats = read_hex(os.path.join(case_folder, name, "chan.hex"))
    expected = read_hex(os.path.join(case_folder, name, "expect.hex"))
    slots = [beats[slot * svd_model.SLOT_BEATS:(slot + 1) * svd_model.SLOT_BEATS] for slot in range(slot_count)]

    # Passes in group order as in the tracker, keeping each group's last iteration
    basis = [svd_model.cold_basis() for _ in range(svd_model.GROUP_COUNT)]
    restart = [0] * svd_model.GROUP_COUNT
    lines = []
    for slot in slots:
        channel = svd_model.SlotChannel(slot)
        last = [None] * groups
        for _ in range(iterations):
            for group in range(groups):
                last[group] = svd_model.group_iteration(channel, group, basis[group], None, svd_model.HALF_EVEN,
                                                        restart[group])
                basis[group] = last[group]["basis"]
                restart[group] = last[group]["factor"].restart
        for group in range(groups):
            lines.extend(readout_lines(last[group]))

    # The fields must give exactly the expected beats of the case
    if len(lines) != len(expected):
        raise ValueError("%s: %d lines for %d expected beats" % (name, len(lines), len(expected)))
    for index, (line, beat) in enumerate(zip(lines, expected)):
        data = beat & ((1 << 128) - 1)
        for part in range(8):
            field = (line >> (32 * part)) & 0xFFFFFFFF
            stored = svd_model.from_field(data >> (16 * part), 16)
            if (field >> ROUNDED_BIT) & 1 and rule_of_section_14(field) != stored:
                raise ValueError("%s: beat %d part %d is not the rounded value" % (name, index, part))

    os.makedirs(os.path.join(out_folder, name), exist_ok=True)
    with open(os.path.join(out_folder, name, "writeback.hex"), "w") as handle:
        handle.write("".join("%064x\n" % line for line in lines))
    return name, len(lines)


def main(case_folder, out_folder, names):
    names = names or sorted(entry for entry in os.listdir(case_folder)
                            if os.path.isfile(os.path.join(case_folder, entry, "expect.hex")))
    with multiprocessing.Pool(WORKERS) as pool:
        jobs = [pool.apply_async(write_case, (case_folder, out_folder, name)) for name in names]
        for job in jobs:
            name, count = job.get()
            print("%-16s %5d beats" % (name, count))


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: writeback_parts.py CASE_FOLDER OUT_FOLDER [CASE ...]")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
