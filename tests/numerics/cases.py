import math
import os
import pathlib
import random
import sys

# NUMERICS_MODEL names another copy of the model, for the planted faults.
sys.path.insert(0, os.environ.get("NUMERICS_MODEL", str(pathlib.Path(__file__).resolve().parents[2] / "model")))
import bde_model as model  # noqa: E402

VIEWS = 6
FIRST_CHECKED_VIEW = 3
PIXELS = 512
SEED = 1

# Name, peak counts per sample, start of the first view, counts.
SINGLE_PIXELS = [
    ("case 1 thick pixel, P = 300", 300.0, [21955, 1720, 737], [91, 638, 1179, 1188]),
    ("case 2a well-exposed pixel, P = 4000", 4000.0, [10650, 2458, 2212], [3220, 13213, 19737, 18645]),
    ("case 2b well-exposed pixel, P = 4000", 4000.0, [10650, 2458, 2212], [3219, 13212, 19737, 18644]),
]

# BASIS AND RESPONSE


def basis_table():
    table = [[], [], []]
    for e in range(model.NUM_ENERGIES):
        energy = 20.0 + 3.0 * e
        edge = 2.0 if energy > 33.0 else 0.3
        values = (0.2 + 3.0 * (30.0 / energy) ** 3,
                  0.3 + (30.0 / energy) ** 1.5,
                  0.5 + edge * (33.0 / energy) ** 2.5)
        for k in range(3):
            table[k].append(min(0xFFFF, math.floor(4096.0 * values[k])))
    return table


def response_table(peak, gain=None):
    table = []
    for e in range(model.NUM_ENERGIES):
        row = []
        for b in range(model.NUM_BINS):
            factor = gain[e][b] if gain else 1.0
            shape = math.exp(-((e - 4 - 8 * b) / 5.0) ** 2)
            row.append(math.floor(min(0xFFFF, 16.0 * peak * factor * shape)))
        table.append(row)
    return table


# FLOATING-POINT REFERENCE


def expected(coef, basis, response):
    """Expected counts, their derivatives D and the Fisher matrix F."""
    a = [c / 8192.0 for c in coef]
    lam = [0.0] * 4
    deriv = [[0.0] * 3 for _ in range(4)]
    for e in range(model.NUM_ENERGIES):
        m = [basis[k][e] / 4096.0 for k in range(3)]
        t = 2.0 ** -sum(a[k] * m[k] for k in range(3))
        for b in range(4):
            s = response[e][b] / 16.0
            lam[b] += s * t
            for k in range(3):
                deriv[b][k] += s * m[k] * t
    fisher = [[sum(deriv[b][k] * deriv[b][l] / lam[b] for b in range(4) if lam[b] > 0) for l in range(3)]
              for k in range(3)]
    return lam, deriv, fisher


def inverse3(f):
    cof = [[f[1][1] * f[2][2] - f[1][2] * f[2][1], f[1][2] * f[2][0] - f[1][0] * f[2][2],
            f[1][0] * f[2][1] - f[1][1] * f[2][0]],
           [f[0][2] * f[2][1] - f[0][1] * f[2][2], f[0][0] * f[2][2] - f[0][2] * f[2][0],
            f[0][1] * f[2][0] - f[0][0] * f[2][1]],
           [f[0][1] * f[1][2] - f[0][2] * f[1][1], f[0][2] * f[1][0] - f[0][0] * f[1][2],
            f[0][0] * f[1][1] - f[0][1] * f[1][0]]]
    det = sum(f[0][j] * cof[0][j] for j in range(3))
    return [[cof[j][i] / det for j in range(3)] for i in range(3)]


def eigenvalues(f):
    """Cyclic Jacobi rotations of a symmetric 3x3 matrix, ascending."""
    a = [list(row) for row in f]
    for _ in range(60):
        off = a[0][1] ** 2 + a[0][2] ** 2 + a[1][2] ** 2
        if off <= 1e-32 * sum(a[i][i] ** 2 for i in range(3)):
            break
        for p, q in ((0, 1), (0, 2), (1, 2)):
            if a[p][q] == 0.0:
                continue
            theta = (a[q][q] - a[p][p]) / (2.0 * a[p][q])
            t = math.copysign(1.0, theta) / (abs(theta) + math.sqrt(theta * theta + 1.0))
            c = 1.0 / math.sqrt(t * t + 1.0)
            s = t * c
            for k in range(3):
                a[k][p], a[k][q] = c * a[k][p] - s * a[k][q], s * a[k][p] + c * a[k][q]
            for k in range(3):
                a[p][k], a[q][k] = c * a[p][k] - s * a[q][k], s * a[p][k] + c * a[q][k]
    return sorted(a[i][i] for i in range(3))


def condition(f):
    low, _, high = eigenvalues(f)
    return high / low if low > 0.0 else math.inf


# A VIEW OF PIXELS
# Noise-free counts: the expected count at the true coefficients, rounded.


def pixel_view(basis):
    rng = random.Random(SEED)
    pixels = []
    for _ in range(PIXELS):
        truth = [round(8192 * rng.uniform(0.3, 1.8)), round(8192 * rng.uniform(0.0, 0.4)),
                 round(8192 * rng.uniform(0.0, 0.3))]
        peak = rng.uniform(500.0, 4000.0)
        gain = [[rng.uniform(0.5, 1.5) for _ in range(4)] for _ in range(model.NUM_ENERGIES)]
        response = response_table(peak, gain)
        lam, _, _ = expected(truth, basis, response)
        counts = [min(0xFFFF, round(value)) for value in lam]
        pixels.append({"truth": truth, "response": response, "counts": counts})
    return pixels
