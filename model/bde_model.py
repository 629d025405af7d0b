"""Bit-exact reference model of the Harissa-BDE datapath."""

import math

NUM_ENERGIES = 32
NUM_BINS = 4
NUM_BASIS = 3
NUM_PIXELS = 512
NUM_PASSES = 3

COEF_BITS = 20
COEF_FRAC = 13
COEF_MIN = -(1 << (COEF_BITS - 1))
COEF_MAX = (1 << (COEF_BITS - 1)) - 1
STEP_MAX = 1 << 15
ATTEN_MAX = (1 << 21) - 1
TWO_BASIS_F22 = 1 << 23

# CONSTANT TABLES

EXP_TABLE = [round((1 << 23) * 2.0 ** (-i / 128.0)) for i in range(129)]
RECIP_TABLE = [min((1 << 24) - 1, round((1 << 47) / ((1 << 23) + (i << 16)))) for i in range(129)]
INV_LN2 = round((1 << 16) / math.log(2.0))
INV_LN2_SQ = round((1 << 22) / math.log(2.0) ** 2)


def bitlen(value):
    return int(value).bit_length()


def ones_magnitude(value):
    return value if value >= 0 else ~value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# EXPONENTIAL

def exp2_neg(atten):
    """2^-atten for atten in U5.16, returned in U1.23."""
    assert 0 <= atten <= ATTEN_MAX
    shift = atten >> 16
    index = (atten >> 9) & 0x7F
    frac = atten & 0x1FF
    slope = EXP_TABLE[index] - EXP_TABLE[index + 1]
    base = EXP_TABLE[index] - ((slope * frac + 256) >> 9)
    return base >> shift


# RECIPROCAL

def recip(norm):
    """About 2^47 / norm for a normalised norm in [2^23, 2^24)."""
    assert (1 << 23) <= norm < (1 << 24)
    index = (norm >> 16) & 0x7F
    frac = (norm >> 7) & 0x1FF
    slope = RECIP_TABLE[index] - RECIP_TABLE[index + 1]
    return RECIP_TABLE[index] - ((slope * frac + 256) >> 9)


# LANE

def attenuation(coef, basis, energy, two_basis):
    total = 0
    for k in range(NUM_BASIS):
        a = 0 if (two_basis and k == 2) else coef[k]
        total += a * basis[k][energy]
    atten = total >> 9
    return min(max(atten, 0), ATTEN_MAX)


def weights(coef, basis, energy, two_basis):
    trans = exp2_neg(attenuation(coef, basis, energy, two_basis))
    out = [trans]
    for k in range(NUM_BASIS):
        if two_basis and k == 2:
            out.append(0)
        else:
            out.append((trans * basis[k][energy]) >> 16)
    return out


def lane_pass(coef, basis, response, two_basis):
    """Accumulators acc[b][j]: j = 0 expected count, j = 1..3 derivatives."""
    acc = [[0] * 4 for _ in range(NUM_BINS)]
    for energy in range(NUM_ENERGIES):
        w = weights(coef, basis, energy, two_basis)
        for b in range(NUM_BINS):
            for j in range(4):
                acc[b][j] += response[energy][b] * w[j]
    for b in range(NUM_BINS):
        for j in range(4):
            assert acc[b][j] < (1 << 44)
    return acc


# BIN STAGE

RATIO_SCALE_MAX = 15
RESID_SCALE = 6
FISHER_SHIFTS = (23, 25)


def top_index(value):
    return bitlen(value) - 1


def fisher_scale(fisher_sum):
    """The Fisher sums taken at the lowest shift at which all fit in 24 bits."""
    span = 0
    for value in fisher_sum.values():
        span |= value
    shift = min(x for x in FISHER_SHIFTS if bitlen(span) <= 24 + x)
    return shift, {key: value >> shift for key, value in fisher_sum.items()}


def bin_stage(acc, counts, two_basis):
    expected = [acc[b][0] for b in range(NUM_BINS)]
    # in two-basis mode the third derivatives are taken as zero throughout
    deriv = [[0 if (two_basis and k == 2) else acc[b][k + 1] for k in range(NUM_BASIS)] for b in range(NUM_BINS)]

    # block scales: one for the expected counts and counts, one for the derivatives
    span = 0
    deriv_span = 0
    for b in range(NUM_BINS):
        span |= expected[b] | (counts[b] << 27)
        for k in range(NUM_BASIS):
            deriv_span |= deriv[b][k]
    shift = max(0, bitlen(span) - 23)
    deriv_shift = max(0, bitlen(deriv_span) - 23)
    exp_s = [expected[b] >> shift for b in range(NUM_BINS)]
    cnt_s = [(counts[b] << 27) >> shift for b in range(NUM_BINS)]
    der_s = [[deriv[b][k] >> deriv_shift for k in range(NUM_BASIS)] for b in range(NUM_BINS)]

    # residuals, six bits higher when all are small
    resid = [((cnt_s[b] - exp_s[b]) * INV_LN2) >> 17 for b in range(NUM_BINS)]
    resid_span = 0
    for b in range(NUM_BINS):
        resid_span |= ones_magnitude(resid[b])
    resid_scale = RESID_SCALE if bitlen(resid_span) <= 23 - RESID_SCALE else 0
    resid = [value << resid_scale for value in resid]

    # ratio scale: the largest D / lambda of the bins in use sets it
    gap = RATIO_SCALE_MAX + 1
    for b in range(NUM_BINS):
        row = der_s[b][0] | der_s[b][1] | der_s[b][2]
        if exp_s[b] and row:
            gap = min(gap, top_index(expected[b]) - deriv_shift - top_index(row))
    ratio_scale = gap - 1

    # ratios E = D / lambda * 2^(24 + ratio_scale), each below 2^24
    ratio = [[0] * NUM_BASIS for _ in range(NUM_BINS)]
    for b in range(NUM_BINS):
        if exp_s[b] == 0:
            continue
        lead = 24 - bitlen(exp_s[b])
        y = recip(exp_s[b] << lead)
        right = top_index(expected[b]) - deriv_shift - ratio_scale - 1
        for k in range(NUM_BASIS):
            # a bin left out of the scale has no derivatives, and its shift may wrap
            operand = ((der_s[b][k] << 22) >> (right % 64)) & ((1 << 24) - 1)
            assert operand < (1 << 23)
            ratio[b][k] = (operand * y) >> 23

    # Fisher matrix, two bits lower when its sums allow
    fisher_sum = {}
    for k in range(NUM_BASIS):
        for l in range(k, NUM_BASIS):
            fisher_sum[(k, l)] = sum(der_s[b][k] * ratio[b][l] for b in range(NUM_BINS))
    if two_basis:
        fisher_sum[(2, 2)] = TWO_BASIS_F22 << 25
    fisher_shift, fisher = fisher_scale(fisher_sum)
    grad = [sum(ratio[b][k] * resid[b] for b in range(NUM_BINS)) >> 26 for k in range(NUM_BASIS)]
    return {"shift": shift, "deriv_shift": deriv_shift, "resid_scale": resid_scale,
            "ratio_scale": ratio_scale, "fisher_shift": fisher_shift, "fisher": fisher, "grad": grad,
            "expected": exp_s, "counts": cnt_s, "ratio": ratio, "resid": resid}


# SOLVER

def cofactors(f):
    f00, f01, f02 = f[(0, 0)], f[(0, 1)], f[(0, 2)]
    f11, f12, f22 = f[(1, 1)], f[(1, 2)], f[(2, 2)]
    return {
        (0, 0): f11 * f22 - f12 * f12,
        (1, 1): f00 * f22 - f02 * f02,
        (2, 2): f00 * f11 - f01 * f01,
        (0, 1): f02 * f12 - f01 * f22,
        (0, 2): f01 * f12 - f02 * f11,
        (1, 2): f01 * f02 - f00 * f12,
    }


def sym(table, i, j):
    return table[(i, j)] if i <= j else table[(j, i)]


def normalise24(value):
    """Top 24 bits of a positive value in a 48-bit window, and its length."""
    length = bitlen(value)
    return ((value << (48 - length)) >> 24), length


def variance_code(cof_kk, y, var_shift, det_len):
    if cof_kk <= 0:
        return 0
    v = cof_kk * y
    v24, v_len = normalise24(v)
    w = v24 * INV_LN2_SQ
    w_len = bitlen(w)
    mant = w >> (w_len - 11)
    expo = w_len + v_len - var_shift - det_len - 14
    if expo < 1:
        return 0
    if expo > 63:
        return 0xFFFF
    return (expo << 10) | (mant & 0x3FF)


def solver(bins, coef, two_basis):
    f = dict(bins["fisher"])
    g = list(bins["grad"])
    if two_basis:
        f[(0, 2)] = 0
        f[(1, 2)] = 0
        f[(2, 2)] = TWO_BASIS_F22
        g[2] = 0
    cof = cofactors(f)
    span = 0
    for value in cof.values():
        span |= ones_magnitude(value)
    cof_shift = max(0, bitlen(span) - 23)
    ch = {key: value >> cof_shift for key, value in cof.items()}
    det = f[(0, 0)] * ch[(0, 0)] + f[(0, 1)] * ch[(0, 1)] + f[(0, 2)] * ch[(0, 2)]
    u = [sum(sym(ch, k, j) * g[j] for j in range(NUM_BASIS)) for k in range(NUM_BASIS)]
    if det <= 0:
        return {"coef": list(coef), "failed": True, "var": [0xFFFF] * 3, "det": det}
    det_n, det_len = normalise24(det)
    y = recip(det_n)
    span = 0
    for value in u:
        span |= ones_magnitude(value)
    u_shift = max(0, bitlen(span) - 23)
    uh = [value >> u_shift for value in u]
    # the Fisher matrix and the gradient carry different scales
    step_shift = (12 + det_len - u_shift - bins["shift"] + bins["deriv_shift"] + bins["resid_scale"]
                  - 25 + bins["fisher_shift"])
    new = []
    for k in range(NUM_BASIS):
        product = uh[k] * y
        if step_shift < 0:
            q = 0 if product == 0 else (STEP_MAX if product > 0 else -STEP_MAX)
        else:
            q = product >> step_shift
        step = min(max(-q, -STEP_MAX), STEP_MAX)
        value = min(max(coef[k] + step, COEF_MIN), COEF_MAX)
        if two_basis and k == 2:
            value = 0
        new.append(value)
    var_shift = bins["deriv_shift"] - bins["ratio_scale"] - 25 + bins["fisher_shift"]
    var = [variance_code(ch[(k, k)], y, var_shift, det_len) for k in range(NUM_BASIS)]
    if two_basis:
        var[2] = 0
    return {"coef": new, "failed": False, "var": var, "det": det}


# RAY AND VIEW

def fit_ray(start, basis, response, counts, two_basis):
    coef = [0 if (two_basis and k == 2) else start[k] for k in range(NUM_BASIS)]
    failed = False
    var = [0, 0, 0]
    for _ in range(NUM_PASSES):
        acc = lane_pass(coef, basis, response, two_basis)
        bins = bin_stage(acc, counts, two_basis)
        result = solver(bins, coef, two_basis)
        coef = result["coef"]
        failed = failed or result["failed"]
        var = result["var"]
    if failed:
        var = [0xFFFF, 0xFFFF, 0 if two_basis else 0xFFFF]
    saturated = any(c == 0xFFFF for c in counts)
    return {"coef": coef, "var": var, "failed": failed, "saturated": saturated,
            "two_basis": two_basis, "next_start": [0, 0, 0] if failed else list(coef)}


def result_beats(ray, pixel, view):
    mask = (1 << COEF_BITS) - 1
    beat0 = (ray["coef"][0] & mask) | ((ray["coef"][1] & mask) << 20) | ((ray["coef"][2] & mask) << 40)
    beat0 |= int(ray["failed"]) << 60
    beat0 |= int(ray["two_basis"]) << 61
    beat0 |= int(ray["saturated"]) << 62
    beat1 = ray["var"][0] | (ray["var"][1] << 16) | (ray["var"][2] << 32)
    beat1 |= (pixel & 0x1FF) << 48
    beat1 |= (view & 0x7F) << 57
    return beat0, beat1


def prev_word(ray):
    mask = (1 << COEF_BITS) - 1
    start = ray["next_start"]
    return (start[0] & mask) | ((start[1] & mask) << 20) | ((start[2] & mask) << 40)


# RAY FLAGS REGISTER

def ray_flags_count(register, beat0):
    """RAY_FLAGS after the transfer of one ray's beat 0: failed rays in 15:0, saturated rays in 31:16."""
    failed = min(0xFFFF, (register & 0xFFFF) + ((beat0 >> 60) & 1))
    saturated = min(0xFFFF, (register >> 16) + ((beat0 >> 62) & 1))
    return (saturated << 16) | failed
