"""Writes loop datapath test vectors (bin stage and solver) from the reference model.

Each line of the output is one vector of VECTOR_BITS bits in hex:

  [703:0]     accumulators, or in solver mode F (6 x 24 bits from 0), g (3 x 24 from 144), block shift (5 from 216),
              derivative shift (5 from 221), ratio gap (5 from 226), residual scaled (1 at 231)
  [831:704]   ray_counts of both rays
  [951:832]   ray_coef of both rays
  [952]       pass_ray
  [953]       two_basis
  [1013:954]  expected upd_coef
  [1014]      expected upd_failed
  [1062:1015] expected upd_var
  [1063]      solver mode: the bench drives the Fisher matrix and gradient into the multipliers itself
  [1067]      marks a vector
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "numerics"))
import bde_model as m  # noqa: E402
import cases as numerics  # noqa: E402

VECTOR_BITS = 1068
COEF_MASK = (1 << 20) - 1
FISHER_KEYS = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]
RARE = ["step_shift_negative", "step_shift_beyond_product", "step_clamped_low", "step_clamped_high",
        "coef_saturated_high", "coef_saturated_low", "variance_exponent_high",
        "variance_cofactor_not_positive", "failed_det_negative", "failed_det_zero", "block_shift_max",
        "all_bins_empty", "some_bins_empty", "counts_zero", "residual_scaled", "ratio_gap_wide",
        "fisher_raised", "step_shift_over_63"]


def pack(case, other_counts, other_coef, ray, result):
    word = 0
    if case["mode"] == "bins":
        for b in range(4):
            for j in range(4):
                word |= case["acc"][b][j] << ((b * 4 + j) * 44)
        counts = case["counts"]
    else:
        for i, key in enumerate(FISHER_KEYS):
            word |= case["fisher"][key] << (i * 24)
        for k in range(3):
            word |= (case["grad"][k] & ((1 << 24) - 1)) << (144 + k * 24)
        word |= case["shift"] << 216
        word |= case["deriv_shift"] << 221
        word |= (case["ratio_scale"] + 1) << 226
        word |= int(case["resid_scale"] != 0) << 231
        word |= 1 << 1063
        counts = other_counts
    ray_counts = [counts, other_counts] if ray == 0 else [other_counts, counts]
    ray_coef = [case["coef"], other_coef] if ray == 0 else [other_coef, case["coef"]]
    for r in range(2):
        for b in range(4):
            word |= ray_counts[r][b] << (704 + r * 64 + b * 16)
        for k in range(3):
            word |= (ray_coef[r][k] & COEF_MASK) << (832 + r * 60 + k * 20)
    word |= ray << 952
    word |= int(case["two_basis"]) << 953
    for k in range(3):
        word |= (result["coef"][k] & COEF_MASK) << (954 + k * 20)
    word |= int(result["failed"]) << 1014
    for k in range(3):
        word |= result["var"][k] << (1015 + k * 16)
    word |= 1 << 1067
    return word


def bins_of(case):
    if case["mode"] == "bins":
        return m.bin_stage(case["acc"], case["counts"], case["two_basis"])
    # the bench puts each element into its multiplier as F * 2^25
    fisher_sum = {key: value << 25 for key, value in case["fisher"].items()}
    if case["two_basis"]:
        fisher_sum[(0, 2)] = 0
        fisher_sum[(1, 2)] = 0
        fisher_sum[(2, 2)] = m.TWO_BASIS_F22 << 25
    fisher_shift, fisher = m.fisher_scale(fisher_sum)
    return {"fisher": fisher, "grad": list(case["grad"]), "shift": case["shift"],
            "deriv_shift": case["deriv_shift"], "ratio_scale": case["ratio_scale"],
            "resid_scale": case["resid_scale"], "fisher_shift": fisher_shift}


def features(case):
    """Internal conditions of one pass, for the coverage summary."""
    two_basis = case["two_basis"]
    coef = case["coef"]
    bins = bins_of(case)
    result = m.solver(bins, coef, two_basis)
    found = {"two_basis" if two_basis else "three_basis", "mode_" + case["mode"]}
    if bins["shift"] == 21:
        found.add("block_shift_max")
    found.add("block_shift_zero" if bins["shift"] == 0 else "block_shift_nonzero")
    if case["mode"] == "bins":
        empties = sum(1 for b in range(4) if bins["expected"][b] == 0)
        if empties == 4:
            found.add("all_bins_empty")
        elif empties:
            found.add("some_bins_empty")
        if bins["fisher_shift"] != 25:
            found.add("fisher_raised")
        if bins["resid_scale"]:
            found.add("residual_scaled")
        if bins["ratio_scale"] >= 6:
            found.add("ratio_gap_wide")
        if all(c == 0 for c in case["counts"]):
            found.add("counts_zero")
        if any(c == 0xFFFF for c in case["counts"]):
            found.add("counts_saturated")
    if result["failed"]:
        found.add("failed_det_zero" if result["det"] == 0 else "failed_det_negative")
        return found
    f = dict(bins["fisher"])
    g = list(bins["grad"])
    if two_basis:
        f[(0, 2)] = 0
        f[(1, 2)] = 0
        f[(2, 2)] = m.TWO_BASIS_F22
        g[2] = 0
    cof = m.cofactors(f)
    span = 0
    for value in cof.values():
        span |= m.ones_magnitude(value)
    cof_shift = max(0, m.bitlen(span) - 23)
    ch = {key: value >> cof_shift for key, value in cof.items()}
    u = [sum(m.sym(ch, k, j) * g[j] for j in range(3)) for k in range(3)]
    det_n, det_len = m.normalise24(result["det"])
    y = m.recip(det_n)
    span = 0
    for value in u:
        span |= m.ones_magnitude(value)
    u_shift = max(0, m.bitlen(span) - 23)
    step_shift = (12 + det_len - u_shift - bins["shift"] + bins["deriv_shift"] + bins["resid_scale"]
                  - 25 + bins["fisher_shift"])
    if step_shift < 0:
        found.add("step_shift_negative")
    elif step_shift >= 48:
        found.add("step_shift_beyond_product")
        if step_shift >= 64:
            found.add("step_shift_over_63")
    for k in range(3):
        if two_basis and k == 2:
            continue
        product = (u[k] >> u_shift) * y
        if step_shift >= 0:
            q = product >> step_shift
            if q > m.STEP_MAX:
                found.add("step_clamped_low")
            if q < -m.STEP_MAX:
                found.add("step_clamped_high")
        raw = coef[k] + max(min(-(product >> max(step_shift, 0)), m.STEP_MAX), -m.STEP_MAX)
        if raw > m.COEF_MAX:
            found.add("coef_saturated_high")
        if raw < m.COEF_MIN:
            found.add("coef_saturated_low")
        code = result["var"][k]
        if ch[(k, k)] <= 0:
            found.add("variance_cofactor_not_positive")
        elif code == 0:
            found.add("variance_exponent_low")
        elif code == 0xFFFF:
            found.add("variance_exponent_high")
        else:
            found.add("variance_normal")
    return found


def random_coef(rng, two_basis, extreme):
    if extreme or rng.random() < 0.1:
        coef = [rng.choice([m.COEF_MIN, m.COEF_MAX, rng.randrange(m.COEF_MIN, m.COEF_MAX + 1)]) for _ in range(3)]
    else:
        coef = [rng.randrange(-1 << 12, 3 << 13) for _ in range(3)]
    if two_basis:
        coef[2] = 0
    return coef


def lane_cases(rng, extreme):
    """One to three passes of a ray from lane_pass of random calibration and basis values."""
    two_basis = rng.random() < 0.3
    if extreme:
        basis = [[rng.randrange(1 << 16) for _ in range(32)] for _ in range(3)]
        response = [[rng.randrange(1 << 16) for _ in range(4)] for _ in range(32)]
    else:
        basis = [[rng.randrange(200, 6000) for _ in range(32)] for _ in range(3)]
        scale = rng.choice([4, 8, 12, 16])
        response = [[rng.randrange(1 << scale) for _ in range(4)] for _ in range(32)]
    coef = random_coef(rng, two_basis, extreme)
    truth = [max(min(c + rng.randrange(-1 << 13, 1 << 13), m.COEF_MAX), m.COEF_MIN) for c in coef]
    if two_basis:
        truth[2] = 0
    true_acc = m.lane_pass(truth, basis, response, two_basis)
    mode = rng.choice([0, 0, 1, 1, 1, 2, 3])
    if mode == 0:
        counts = [min(0xFFFF, true_acc[b][0] >> 27) for b in range(4)]
    elif mode == 1:
        counts = []
        for b in range(4):
            mean = true_acc[b][0] / (1 << 27)
            counts.append(min(0xFFFF, max(0, round(rng.gauss(mean, mean ** 0.5 + 0.5)))))
    elif mode == 2:
        counts = [rng.randrange(1 << 16) for _ in range(4)]
    else:
        counts = [rng.choice([0, 0xFFFF, rng.randrange(1 << 16)]) for _ in range(4)]
    cases = []
    for _ in range(rng.choice([1, 3])):
        acc = m.lane_pass(coef, basis, response, two_basis)
        cases.append({"mode": "bins", "acc": acc, "counts": counts, "coef": list(coef), "two_basis": two_basis})
        coef = m.solver(m.bin_stage(acc, counts, two_basis), coef, two_basis)["coef"]
    return cases


def synthetic_case(rng):
    """Accumulators drawn directly, with every derivative at most its expected count."""
    two_basis = rng.random() < 0.3
    acc = []
    top = rng.randrange(1, 45)
    for _ in range(4):
        choice = rng.random()
        if choice < 0.15:
            expected = 0
        elif choice < 0.25:
            expected = (1 << 44) - 1
        else:
            expected = rng.randrange(1 << rng.randrange(1, top + 1))
        row = [expected]
        for _ in range(3):
            pick = rng.random()
            if pick < 0.1:
                row.append(expected)
            elif pick < 0.2:
                row.append(0)
            else:
                row.append(rng.randrange(expected + 1))
        # The lane gives zero third derivatives in two-basis mode; the solver
        # ignores them, so some are left in to check that.
        if two_basis and rng.random() < 0.7:
            row[3] = 0
        acc.append(row)
    if rng.random() < 0.3:
        acc[rng.randrange(4)] = list(acc[rng.randrange(4)])
    width = rng.choice([0, 1, 4, 8, 12, 16, 16, 16])
    counts = [rng.randrange(1 << width) if width else 0 for _ in range(4)]
    return {"mode": "bins", "acc": acc, "counts": counts, "coef": random_coef(rng, two_basis, False),
            "two_basis": two_basis}


def fibonacci_pair(limit):
    """Consecutive Fibonacci numbers (a, b, c) below limit with a c - b^2 = 1."""
    numbers = [1, 1]
    while numbers[-1] + numbers[-2] < limit:
        numbers.append(numbers[-1] + numbers[-2])
    return numbers


def solver_case(rng):
    """A Fisher matrix and gradient given to the solver directly."""
    two_basis = rng.random() < 0.3
    kind = rng.randrange(6)
    scale = rng.randrange(1, 25)
    fisher = {key: rng.randrange(1 << scale) for key in FISHER_KEYS}
    if kind == 0:
        rows = [[rng.randrange(1 << (scale // 2 + 1)) for _ in range(3)] for _ in range(4)]
        for key in FISHER_KEYS:
            fisher[key] = min((1 << 24) - 1, sum(row[key[0]] * row[key[1]] for row in rows))
    elif kind == 1:
        numbers = fibonacci_pair(1 << rng.randrange(8, 25))
        n = len(numbers) - 2
        if n % 2 == 0:
            n -= 1
        big, middle, small = numbers[n + 1], numbers[n], numbers[n - 1]
        i, j = rng.choice([(0, 1), (0, 2), (1, 2)]) if not two_basis else (0, 1)
        other = 3 - i - j
        fisher[(i, i)] = big
        fisher[(min(i, j), max(i, j))] = middle
        fisher[(j, j)] = small
        fisher[(min(i, other), max(i, other))] = 0
        fisher[(min(j, other), max(j, other))] = 0
        fisher[(other, other)] = rng.randrange(1, 1 << rng.randrange(1, 25))
    elif kind == 2:
        a = fisher[(0, 0)] * fisher[(1, 1)] - fisher[(0, 1)] ** 2
        if a > 0:
            rest = (2 * fisher[(0, 1)] * fisher[(1, 2)] * fisher[(0, 2)] - fisher[(1, 1)] * fisher[(0, 2)] ** 2
                    - fisher[(0, 0)] * fisher[(1, 2)] ** 2)
            f22 = (-rest + a - 1) // a + rng.randrange(3)
            if 0 <= f22 < (1 << 24):
                fisher[(2, 2)] = f22
    elif kind == 3:
        fisher = {key: rng.randrange(1 << 23, 1 << 24) for key in FISHER_KEYS}
        a = rng.randrange(1 << 11, 1 << 12)
        b = rng.randrange(1 << 11, 1 << 12)
        i, j = rng.choice([(0, 1), (0, 2), (1, 2)]) if not two_basis else (0, 1)
        fisher[(i, i)] = a * a
        fisher[(i, j)] = a * b - rng.randrange(1, 8)
        fisher[(j, j)] = b * b
    grad = [rng.randrange(-(1 << 23), 1 << 23) >> rng.randrange(0, 24) for _ in range(3)]
    shift = rng.randrange(22)
    deriv_shift = rng.randrange(shift + 1)
    resid_scale = rng.choice([0, m.RESID_SCALE])
    if kind == 5:
        # a well-conditioned large matrix with a tiny gradient, whose step
        # shift runs past 63
        fisher = {key: rng.randrange(1 << 16) for key in FISHER_KEYS}
        for k in range(3):
            fisher[(k, k)] = rng.randrange(1 << 23, 1 << 24)
        grad = [rng.randrange(-4, 5) for _ in range(3)]
        deriv_shift = shift
        resid_scale = m.RESID_SCALE
    return {"mode": "solver", "fisher": fisher, "grad": grad, "shift": shift,
            "deriv_shift": deriv_shift, "ratio_scale": rng.randrange(-1, 16),
            "resid_scale": resid_scale,
            "coef": random_coef(rng, two_basis, rng.random() < 0.2), "two_basis": two_basis}


def fixed_cases():
    cases = []
    zero = [[0, 0, 0, 0] for _ in range(4)]
    for two_basis in (False, True):
        last = 0 if two_basis else (1 << 44) - 1
        full = [[(1 << 44) - 1] * 3 + [last] for _ in range(4)]
        single = [[1, 1, 1, 0 if two_basis else 1]] + [[0] * 4 for _ in range(3)]
        for acc, counts, coef in ((zero, [0] * 4, [0] * 3),
                                  (zero, [0xFFFF] * 4, [m.COEF_MAX, m.COEF_MIN, 0]),
                                  (full, [0xFFFF] * 4, [1, -1, 0]),
                                  (single, [0, 0, 0, 1], [0] * 3)):
            cases.append({"mode": "bins", "acc": acc, "counts": counts, "coef": coef, "two_basis": two_basis})
    return cases


def random_cases(rng, count):
    # Rare conditions are mined from a large draw before the plain random cases.
    quota = max(2, count // 100)
    mined = {name: [] for name in RARE}
    for _ in range(40 * count):
        if all(len(found) >= quota for found in mined.values()):
            break
        pick = rng.random()
        if pick < 0.5:
            case = synthetic_case(rng)
        elif pick < 0.7:
            case = lane_cases(rng, True)[0]
        else:
            case = solver_case(rng)
        hits = features(case)
        for name in RARE:
            if name in hits and len(mined[name]) < quota:
                mined[name].append(case)
                break

    cases = fixed_cases()
    for found in mined.values():
        cases.extend(found)
    while len(cases) < count:
        pick = rng.random()
        if pick < 0.5:
            cases.extend(lane_cases(rng, False))
        elif pick < 0.6:
            cases.extend(lane_cases(rng, True))
        elif pick < 0.8:
            cases.append(synthetic_case(rng))
        else:
            cases.append(solver_case(rng))
    return cases[:count]


def replay(start, basis, response, counts):
    """The passes of one three-basis ray, as fit_ray runs them."""
    passes = []
    coef = list(start)
    for _ in range(m.NUM_PASSES):
        acc = m.lane_pass(coef, basis, response, False)
        passes.append({"mode": "bins", "acc": acc, "counts": list(counts), "coef": list(coef), "two_basis": False})
        coef = m.solver(m.bin_stage(acc, counts, False), coef, False)["coef"]
    assert coef == m.fit_ray(start, basis, response, counts, False)["coef"]
    return passes


def numerics_cases(pixel_count):
    """Every pass of the single pixels over their views, and the first checked
    view's passes of the pixels whose Fisher matrix at the truth is worst conditioned."""
    basis = numerics.basis_table()
    cases = []
    for _, peak, start, counts in numerics.SINGLE_PIXELS:
        response = numerics.response_table(peak)
        for _ in range(numerics.VIEWS):
            cases.extend(replay(start, basis, response, counts))
            start = m.fit_ray(start, basis, response, counts, False)["next_start"]

    pixels = numerics.pixel_view(basis)
    for pixel in pixels:
        pixel["kappa"] = numerics.condition(numerics.expected(pixel["truth"], basis, pixel["response"])[2])
    chosen = sorted(range(len(pixels)), key=lambda i: -pixels[i]["kappa"])[:pixel_count]
    for index in sorted(chosen):
        pixel = pixels[index]
        start = [0, 0, 0]
        for _ in range(numerics.FIRST_CHECKED_VIEW):
            start = m.fit_ray(start, basis, pixel["response"], pixel["counts"], False)["next_start"]
        cases.extend(replay(start, basis, pixel["response"], pixel["counts"]))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).with_name("vectors.hex")))
    parser.add_argument("--numerics", type=int, metavar="PIXELS",
                        help="the passes of the numerics test's cases instead, with PIXELS pixels of its view")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    if args.numerics is not None:
        cases = numerics_cases(args.numerics)
        title = f"--numerics {args.numerics} --seed {args.seed}"
    else:
        cases = random_cases(rng, args.count)
        title = f"--count {args.count} --seed {args.seed}"

    tally = {}
    lines = [f"// Generated by tests/unit/loop/gen_vectors.py {title}"]
    for index, case in enumerate(cases):
        result = m.solver(bins_of(case), case["coef"], case["two_basis"])
        for name in features(case):
            tally[name] = tally.get(name, 0) + 1
        other_counts = [rng.randrange(1 << 16) for _ in range(4)]
        other_coef = [rng.randrange(m.COEF_MIN, m.COEF_MAX + 1) for _ in range(3)]
        word = pack(case, other_counts, other_coef, index % 2, result)
        lines.append(f"{word:0{VECTOR_BITS // 4}x}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    for name in sorted(tally):
        print(f"{name:32s} {tally[name]}")
    missing = [name for name in RARE if name not in tally]
    if missing and args.numerics is None:
        print("not reached: " + ", ".join(missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
