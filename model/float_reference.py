# -----------------------------------------------------------------------------
# float_reference.py : floating-point views for model checks
# -----------------------------------------------------------------------------

import numpy

import svd_model


def basis_array(basis):
    return numpy.array([[complex(*entry) for entry in row] for row in basis]) / 2.0 ** 15


def channel_array(channel, group):
    rows = []
    for antenna in range(svd_model.ANTENNA_COUNT):
        scale = 2.0 ** channel.exponent[group][antenna]
        rows.append([complex(*entry) * scale for entry in channel.mantissa[group][antenna]])
    return numpy.array(rows)


def kept_columns(deficient):
    return [j for j in range(svd_model.COLUMN_COUNT) if not (deficient >> j) & 1]


def orthonormality_error(basis, deficient=0):
    """Largest deviation of V^H V from the identity over columns that are not deficient, in LSB of Q1.15."""
    columns = kept_columns(deficient)
    if not columns:
        return 0.0
    v = basis_array(basis)[:, columns]
    gram = v.conj().T @ v
    return float(numpy.max(numpy.abs(gram - numpy.eye(len(columns))))) * 2.0 ** 15


def dominant_subspace(h, columns=svd_model.COLUMN_COUNT):
    _, singular, right = numpy.linalg.svd(h)
    return right.conj().T[:, :columns], singular


def subspace_error(basis, h, deficient=0):
    """Sine of the largest principal angle between the columns that are not deficient and the dominant subspace of their dimension."""
    columns = kept_columns(deficient)
    if not columns:
        return float("nan")
    q, _ = numpy.linalg.qr(basis_array(basis)[:, columns])
    dominant, _ = dominant_subspace(h, len(columns))
    residual = dominant - q @ (q.conj().T @ dominant)
    return float(numpy.linalg.norm(residual, 2))
