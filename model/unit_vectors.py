# -----------------------------------------------------------------------------
# unit_vectors.py : orthonormalizer and node vectors for unit tests
# -----------------------------------------------------------------------------

import os
import sys

import numpy

import gen_cases
import svd_model

ORTHO_FOLDER = os.path.join(gen_cases.CASE_ROOT, "ortho")
NODE_FOLDER = os.path.join(gen_cases.CASE_ROOT, "node")
Z_LIMIT = (1 << 31) - 1
RESTART_ROUNDS = 9


# -----------------------------------------------------------------------------
# Line formats
# -----------------------------------------------------------------------------

def format_z_line(z):
    entries = [z[entry // 4][entry % 4] for entry in range(svd_model.ENTRY_COUNT)]
    return "".join("%016x" % svd_model.to_complex_field(entry, 32) for entry in reversed(entries))


def parse_z_line(line):
    z = svd_model.zero_matrix(svd_model.USER_COUNT, svd_model.COLUMN_COUNT)
    for position in range(svd_model.ENTRY_COUNT):
        entry = svd_model.ENTRY_COUNT - 1 - position
        word = int(line[16 * position:16 * position + 16], 16)
        z[entry // 4][entry % 4] = svd_model.from_complex_field(word, 32)
    return z


def format_ym_lines(ym):
    return ["%09x" % svd_model.to_complex_field(ym[i][j], 18) for i in range(4) for j in range(4)]


def hex_lines(values, digits=32):
    return ["%0*x" % (digits, value) for value in values]


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


# -----------------------------------------------------------------------------
# Orthonormalizer groups
# -----------------------------------------------------------------------------

def complex_matrix(generator, rows, columns, scale):
    real = generator.standard_normal((rows, columns)) * scale
    imag = generator.standard_normal((rows, columns)) * scale
    return real + 1j * imag


def to_z(matrix):
    z = svd_model.zero_matrix(svd_model.USER_COUNT, svd_model.COLUMN_COUNT)
    for user in range(svd_model.USER_COUNT):
        for column in range(svd_model.COLUMN_COUNT):
            value = matrix[user, column]
            z[user][column] = (int(numpy.clip(numpy.rint(value.real), -Z_LIMIT - 1, Z_LIMIT)),
                               int(numpy.clip(numpy.rint(value.imag), -Z_LIMIT - 1, Z_LIMIT)))
    return z


def ortho_groups():
    generator = numpy.random.default_rng(2001)
    shape = (svd_model.USER_COUNT, svd_model.COLUMN_COUNT)
    groups = []

    # Zero and tiny
    groups.append(to_z(numpy.zeros(shape)))
    groups.append(to_z(complex_matrix(generator, *shape, 3.0)))
    groups.append(to_z(complex_matrix(generator, *shape, 300.0)))

    # Scaled unit columns and their conjugate pairs
    groups.append(to_z(numpy.eye(8, 4) * 2.0 ** 20))
    groups.append(to_z(numpy.eye(8, 4) * -(2.0 ** 31)))
    base = complex_matrix(generator, 8, 1, 2.0 ** 24)
    groups.append(to_z(numpy.hstack([base, 1j * base, -1j * base, -base])))
    groups.append(to_z(numpy.hstack([base, 1j * base + complex_matrix(generator, 8, 1, 2.0 ** 14),
                                     complex_matrix(generator, 8, 2, 2.0 ** 20)])))

    # Realistic full rank over the whole range of magnitudes
    for scale_log2 in range(6, 31, 2):
        groups.append(to_z(complex_matrix(generator, *shape, 2.0 ** scale_log2)))

    # Columns of very different scales
    for _ in range(4):
        scales = 2.0 ** generator.uniform(4, 30, 4)
        groups.append(to_z(complex_matrix(generator, *shape, 1.0) * scales[None, :]))

    # Rank 1, 2 and 3, exact and with a small residual
    for rank in (1, 2, 3):
        for residual in (0.0, 2.0 ** -8, 2.0 ** -5):
            left = complex_matrix(generator, 8, rank, 1.0)
            right = complex_matrix(generator, rank, 4, 1.0)
            matrix = left @ right + residual * complex_matrix(generator, *shape, 1.0)
            groups.append(to_z(matrix * 2.0 ** generator.uniform(20, 28)))

    # Near-parallel columns around the pivot limit
    for offset_log2 in (-4, -6, -7, -8, -10):
        first = complex_matrix(generator, 8, 1, 1.0)
        matrix = numpy.hstack([first + 2.0 ** offset_log2 * complex_matrix(generator, 8, 1, 1.0)
                               for _ in range(4)])
        groups.append(to_z(matrix * 2.0 ** 26))

    # Saturated on the reduce chain
    sign = generator.choice([-1.0, 1.0], size=shape) + 1j * generator.choice([-1.0, 1.0], size=shape)
    groups.append(to_z(sign * 2.0 ** 32))
    full_scale = numpy.outer(complex_matrix(generator, 8, 1, 1.0), complex_matrix(generator, 1, 4, 1.0))
    groups.append(to_z(full_scale * 2.0 ** 31))
    groups.append(to_z(complex_matrix(generator, *shape, 2.0 ** 31)))

    # Zero columns among others
    matrix = complex_matrix(generator, *shape, 2.0 ** 22)
    matrix[:, 1] = 0
    groups.append(to_z(matrix))
    matrix = complex_matrix(generator, *shape, 2.0 ** 22)
    matrix[:, 0] = 0
    matrix[:, 3] = 0
    groups.append(to_z(matrix))

    # Summed Z of real iterations, cold and converged
    for case, slot_index in (("workload", 0), ("short", 0), ("deficient", 1), ("exponent_spread", 1)):
        beats = [int(line, 16) for line in read_lines(os.path.join(gen_cases.CASE_ROOT, case, "chan.hex"))]
        channel = svd_model.SlotChannel(beats[slot_index * svd_model.SLOT_BEATS:(slot_index + 1) * svd_model.SLOT_BEATS])
        for group in range(4):
            basis = svd_model.cold_basis()
            restart = 0
            for _ in range(3):
                iteration = svd_model.group_iteration(channel, group, basis, restart=restart)
                groups.append(iteration["z"])
                basis = iteration["basis"]
                restart = iteration["factor"].restart

    # Restart sequence. Every group meets mostly rank-deficient Z in turn, so
    # that each offset moves on several times and most of them wrap past 7.
    for round_index in range(RESTART_ROUNDS):
        for position in range(svd_model.GROUP_COUNT):
            rank = 4 if (round_index + position) % 5 == 0 else 1 + (round_index + position) % 3
            left = complex_matrix(generator, 8, rank, 1.0)
            right = complex_matrix(generator, rank, 4, 1.0)
            groups.append(to_z(left @ right * 2.0 ** generator.uniform(12, 28)))
    return groups


def describe_factor(index, z, factor):
    detail = factor.detail
    lines = ["group line %d" % index,
             "  s %s t %d K %d sh %d deficient %x restart %d" % (factor.exponents, detail["gram_shift"],
                                                                 detail["shared"], factor.shift, factor.deficient,
                                                                 factor.restart)]
    for i in range(4):
        lines.append("  g row %d %s" % (i, detail["g"][i]))
    lines.append("  d %s" % detail["pivots"])
    lines.append("  k %s rm %s" % (detail["pivot_shift"], detail["root"]))
    for i in range(4):
        lines.append("  l row %d %s" % (i, detail["lower"][i]))
    for i in range(4):
        lines.append("  f row %d %s" % (i, factor.f[i]))
    return lines


def write_ortho():
    os.makedirs(ORTHO_FOLDER, exist_ok=True)
    z_lines = []
    factor_lines = []
    detail_lines = []
    deficient = 0
    restart = [0] * svd_model.GROUP_COUNT
    for index, z in enumerate(ortho_groups()):
        group = index % svd_model.GROUP_COUNT
        factor = svd_model.orthonormalize(z, restart[group])
        restart[group] = factor.restart
        deficient += factor.deficient != 0
        z_lines.append(format_z_line(z))
        factor_lines.extend(hex_lines(svd_model.format_factor_beats(group, factor)))
        detail_lines.extend(describe_factor(index, z, factor))
    gen_cases.write_lines(os.path.join(ORTHO_FOLDER, "z.hex"), z_lines)
    gen_cases.write_lines(os.path.join(ORTHO_FOLDER, "factor.hex"), factor_lines)
    gen_cases.write_lines(os.path.join(ORTHO_FOLDER, "detail.txt"), detail_lines)

    # Table boundaries and a stride through the rsqrt input range
    inputs = set(range(1 << 15, 1 << 17, 97))
    for index in range(32, 128):
        inputs.update({index << 10, (index << 10) + 1, (index << 10) + 1023})
    inputs.add((1 << 17) - 1)
    rsqrt_lines = ["%05x%05x" % (dm, svd_model.rsqrt(dm)) for dm in sorted(inputs)]
    gen_cases.write_lines(os.path.join(ORTHO_FOLDER, "rsqrt.hex"), rsqrt_lines)
    print("ortho: %d groups (%d with a deficient column), %d rsqrt points" % (len(z_lines), deficient, len(rsqrt_lines)))


def check_ortho(folder=ORTHO_FOLDER):
    z_lines = read_lines(os.path.join(folder, "z.hex"))
    factor_lines = read_lines(os.path.join(folder, "factor.hex"))
    errors = []
    if not z_lines or len(factor_lines) != 3 * len(z_lines):
        errors.append("ortho: %d groups against %d factor beats" % (len(z_lines), len(factor_lines)))
    restart = [0] * svd_model.GROUP_COUNT
    for index, line in enumerate(z_lines):
        group = index % svd_model.GROUP_COUNT
        factor = svd_model.orthonormalize(parse_z_line(line), restart[group])
        restart[group] = factor.restart
        if hex_lines(svd_model.format_factor_beats(group, factor)) != factor_lines[3 * index:3 * index + 3]:
            errors.append("ortho: group line %d factor differs" % index)
    for line in read_lines(os.path.join(folder, "rsqrt.hex")):
        if svd_model.rsqrt(int(line[:5], 16)) != int(line[5:], 16):
            errors.append("ortho: rsqrt line %s differs" % line)
    return len(z_lines), errors


# -----------------------------------------------------------------------------
# Node groups
# -----------------------------------------------------------------------------

def node_groups(rounding=svd_model.TRUNCATION):
    """Each item is (group, node, rows, exponents, basis, upstream offset, restart offset before the factor)."""
    generator = numpy.random.default_rng(2002)
    items = []

    # Realistic channels with a converged basis, one group per node index. Their
    # factors carry a restart offset that no column uses.
    for index in range(8):
        channel = gen_cases.workload_group(generator)
        quantized = gen_cases.quantize_matrix(channel.matrix())
        rows = [row for _, row in quantized]
        exponents = [exponent for exponent, _ in quantized]
        basis = svd_model.cold_basis()
        restart = index
        for _ in range(3):
            iteration = svd_model.chain_iteration(rows, exponents, max(exponents), basis, rounding=rounding,
                                                  restart=restart)
            basis = iteration["basis"]
            restart = iteration["factor"].restart
        items.append((index, index, rows, exponents, basis, None, restart))

    # Extreme exponent spread and a cold basis
    channel = gen_cases.workload_group(generator)
    exponents = [antenna % 16 for antenna in range(32)]
    quantized = gen_cases.rows_with_exponents(channel.matrix(), exponents)
    items.append((8, 3, [row for _, row in quantized], exponents, svd_model.cold_basis(), None, 0))

    # Full-scale rows and basis, which take Ym to its limit
    rows = [[(-2048, -2048)] * 8 for _ in range(32)]
    basis = [[(-32768, 32767)] * 4 for _ in range(8)]
    items.append((9, 5, rows, [7] * 32, basis, None, 0))

    # Upstream partial near full scale, so that the reduce adder saturates
    channel = gen_cases.workload_group(generator)
    quantized = gen_cases.quantize_matrix(channel.matrix())
    rows = [row for _, row in quantized]
    exponents = [exponent for exponent, _ in quantized]
    items.append((10, 6, rows, exponents, svd_model.cold_basis(), (1 << 31) - (1 << 20), 0))
    items.append((11, 2, rows, exponents, svd_model.cold_basis(), -(1 << 31) + (1 << 20), 0))

    # Zero channel, all columns deficient and restarted from rows 6, 7, 0 and 1
    items.append((12, 7, [[(0, 0)] * 8 for _ in range(32)], [0] * 32, svd_model.cold_basis(), None, 5))

    # Cold start of an ill-conditioned channel, where the factor saturates
    beats = [int(line, 16) for line in read_lines(os.path.join(gen_cases.CASE_ROOT, "short", "chan.hex"))]
    slot = svd_model.SlotChannel(beats[:svd_model.SLOT_BEATS])
    items.append((13, 4, slot.mantissa[0], slot.exponent[0], svd_model.cold_basis(), None, 0))

    # Rank 2 and rank 3, whose deficient columns restart at offsets 3 and 0
    for group, node, rank, restart in ((14, 1, 2, 2), (15, 0, 3, 7)):
        channel = gen_cases.MultipathGroup(generator, powers=[1.0, 0.6, 0.4][:rank], noise_power=0.0,
                                           level_log2=14.0, antenna_spread_log2=2.0)
        quantized = gen_cases.quantize_matrix(channel.matrix())
        items.append((group, node, [row for _, row in quantized], [exponent for exponent, _ in quantized],
                      svd_model.cold_basis(), None, restart))

    # Column 3 of the restart case, moved from row 3 to row 0
    rows = [list(row) for row in gen_cases.RESTART_ROWS] + [[(0, 0)] * 8 for _ in range(28)]
    items.append((16, 0, rows, [0] * 32, svd_model.cold_basis(), None, 4))
    return items


NODE_FILES = ("node", "command", "chan", "basis", "ym", "zin", "zout", "zsum", "factor", "vnew")


def node_vectors(group, node, rows, exponents, basis, offset, restart, rounding=svd_model.TRUNCATION):
    reference = max(exponents)
    iteration = svd_model.chain_iteration(rows, exponents, reference, basis, rounding=rounding, restart=restart)
    stage = iteration["nodes"][node]
    upstream = stage["upstream"]
    if offset is not None:
        upstream = [[(offset, offset)] * 4 for _ in range(8)]
    output = svd_model.reduce_add(upstream, stage["partial"])
    antennas = range(4 * node, 4 * node + 4)
    return {
        "node": ["%x" % node],
        "command": hex_lines([svd_model.format_command_beat(ab_valid=1, ab_group=group, ab_exponent=reference)]),
        "chan": hex_lines([beat for antenna in antennas
                           for beat in svd_model.channel_beats(group, antenna, exponents[antenna], rows[antenna])]),
        "basis": hex_lines(svd_model.format_basis_beats(basis)),
        "ym": format_ym_lines(stage["ym"]),
        "zin": hex_lines(svd_model.format_partial_beats(upstream)),
        "zout": hex_lines(svd_model.format_partial_beats(output)),
        "zsum": hex_lines(svd_model.format_z_beats(group, iteration["z"])),
        "factor": hex_lines(svd_model.format_factor_beats(group, iteration["factor"])),
        "vnew": hex_lines(svd_model.format_basis_beats(iteration["basis"])),
    }


def write_node(folder=NODE_FOLDER, rounding=svd_model.TRUNCATION):
    os.makedirs(folder, exist_ok=True)
    files = {name: [] for name in NODE_FILES}
    items = node_groups(rounding)
    for item in items:
        for name, lines in node_vectors(*item, rounding=rounding).items():
            files[name].extend(lines)
    for name, lines in files.items():
        gen_cases.write_lines(os.path.join(folder, name + ".hex"), lines)
    print("node: %d groups" % len(items))


def check_node(folder=NODE_FOLDER, rounding=svd_model.TRUNCATION):
    """Recomputes the node's results from its own inputs in the folder."""
    files = {name: read_lines(os.path.join(folder, name + ".hex")) for name in NODE_FILES}
    count = len(files["node"])
    errors = []
    for index in range(count):
        node = int(files["node"][index], 16)
        command = svd_model.parse_command_beat(int(files["command"][index], 16))
        rows = [[None] * 8 for _ in range(4)]
        exponents = [0] * 4
        for line in files["chan"][8 * index:8 * index + 8]:
            beat = svd_model.parse_channel_beat(int(line, 16))
            local = beat["antenna"] - 4 * node
            rows[local][4 * beat["half"]:4 * beat["half"] + 4] = beat["entries"]
            if beat["half"] == 0:
                exponents[local] = beat["exponent"]
        basis = svd_model.parse_basis_beats([int(line, 16) for line in files["basis"][8 * index:8 * index + 8]])
        ym = svd_model.phase_a(rows, basis)
        partial = svd_model.phase_b(rows, ym, exponents, command["ab_exponent"])
        upstream = svd_model.parse_partial_beats([int(line, 16) for line in files["zin"][16 * index:16 * index + 16]])
        output = svd_model.reduce_add(upstream, partial)
        z = svd_model.parse_z_beats([int(line, 16) for line in files["zsum"][32 * index:32 * index + 32]])
        factor = svd_model.parse_factor_beats([int(line, 16) for line in files["factor"][3 * index:3 * index + 3]])
        new_basis = svd_model.phase_c(z, factor, rounding=rounding)

        # The offset before the factor is one less where a column is deficient
        restart = (factor.restart - 1) % svd_model.RESTART_COUNT if factor.deficient else factor.restart
        checks = (
            ("ym", format_ym_lines(ym), 16),
            ("zout", hex_lines(svd_model.format_partial_beats(output)), 16),
            ("factor", hex_lines(svd_model.format_factor_beats(command["ab_group"],
                                                               svd_model.orthonormalize(z, restart))), 3),
            ("vnew", hex_lines(svd_model.format_basis_beats(new_basis)), 8),
        )
        for name, lines, per_group in checks:
            if lines != files[name][per_group * index:per_group * index + per_group]:
                errors.append("node: group line %d %s differs" % (index, name))
    return count, errors


if __name__ == "__main__":
    if len(sys.argv) > 1:
        sys.exit("usage: unit_vectors.py")
    write_ortho()
    write_node()
