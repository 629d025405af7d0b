#!/usr/bin/env python3
import math
import sys
import time

from cases import (FIRST_CHECKED_VIEW, PIXELS, SEED, SINGLE_PIXELS, VIEWS, basis_table, eigenvalues, expected,
                   inverse3, model, pixel_view, response_table)

# LIMITS
# The relative error allowed to a variance against its double-precision
# reference, with kappa the condition number of the reference's Fisher matrix.
# A fit counts as converged when the Newton decrement at its coefficients, its
# distance from the likelihood's maximum in standard deviations, is below 0.1.
# The largest element of the Fisher matrix of a ray's last pass has 22 bits or
# more.
BOUND_TEXT = "2^-9 + kappa * 2^-21"
CONVERGED_DECREMENT = 0.1
FISHER_BITS = 22


def variance_bound(kappa):
    return 2.0 ** -9 + kappa * 2.0 ** -21


LN2 = math.log(2.0)


def decode(code):
    return (1024 + (code & 0x3FF)) * 2.0 ** ((code >> 10) - 48)


# ONE RAY
# The reference is taken at the coefficients that leave with the ray.


def fisher_bits(start, basis, response, counts, ray):
    """Bit length of the largest element of F in the ray's last pass, or None
    when the recomputed passes do not end where fit_ray ended."""
    coef = list(start)
    failed = False
    for _ in range(model.NUM_PASSES):
        acc = model.lane_pass(coef, basis, response, False)
        bins = model.bin_stage(acc, counts, False)
        result = model.solver(bins, coef, False)
        coef = result["coef"]
        failed = failed or result["failed"]
    if coef != ray["coef"] or failed != ray["failed"]:
        return None
    return max(abs(value) for value in bins["fisher"].values()).bit_length()


def fisher_text(verdicts):
    bits = [v["fisher_bits"] for v in verdicts]
    if None in bits:
        return f"{bits.count(None)} rays whose recomputed passes differ from fit_ray"
    return f"largest F element {min(bits)} bits or more (limit {FISHER_BITS})"


def fisher_short(verdict):
    return verdict["fisher_bits"] is not None and verdict["fisher_bits"] < FISHER_BITS


def judge(ray, basis, response, counts):
    lam, deriv, fisher = expected(ray["coef"], basis, response)
    low, _, high = eigenvalues(fisher)
    positive = low > 0.0
    kappa = high / low if positive else math.inf
    verdict = {"failed": ray["failed"], "positive": positive, "kappa": kappa,
               "bound": variance_bound(kappa), "codes_ok": all(c not in (0, 0xFFFF) for c in ray["var"]),
               "ratios": [], "error": math.inf, "decrement": math.inf}
    if not positive:
        return verdict
    inverse = inverse3(fisher)
    if verdict["codes_ok"] and not ray["failed"]:
        verdict["ratios"] = [decode(ray["var"][k]) / (inverse[k][k] / LN2 ** 2) for k in range(3)]
        verdict["error"] = max(abs(r - 1.0) for r in verdict["ratios"])
    grad = [sum((counts[b] - lam[b]) * deriv[b][k] / lam[b] for b in range(4)) for k in range(3)]
    verdict["decrement"] = math.sqrt(max(0.0, sum(grad[i] * inverse[i][j] * grad[j]
                                                  for i in range(3) for j in range(3))))
    return verdict


def within(verdict):
    return (not verdict["failed"] and verdict["codes_ok"] and verdict["positive"]
            and verdict["error"] <= verdict["bound"])


def describe(verdict):
    ratio = max(verdict["ratios"], key=lambda r: abs(r - 1.0))
    return (f"worst ratio {ratio:.5f} (error {100 * abs(ratio - 1):.3f}%), kappa {verdict['kappa']:.4g}, "
            f"bound {100 * verdict['bound']:.3f}%")


def summary(verdicts):
    """The variance worst against its bound, the largest error, and the rays without variances."""
    judged = [v for v in verdicts if v["ratios"]]
    text = "no variances"
    if judged:
        worst = max(judged, key=lambda v: v["error"] / v["bound"])
        largest = max(judged, key=lambda v: v["error"])
        text = describe(worst)
        if largest is not worst:
            text += f"; largest error {100 * largest['error']:.3f}% (bound {100 * largest['bound']:.3f}%)"
    missing = len(verdicts) - len(judged)
    if missing:
        text += f", {missing} of {len(verdicts)} rays failed or without variances"
    return text


# SINGLE PIXELS OVER VIEWS


def single_pixel(name, peak, start, counts, basis):
    response = response_table(peak)
    misses = []
    verdicts = []
    coef = list(start)
    for view in range(VIEWS):
        ray = model.fit_ray(coef, basis, response, counts, False)
        verdict = judge(ray, basis, response, counts)
        verdict["fisher_bits"] = fisher_bits(coef, basis, response, counts, ray)
        verdicts.append(verdict)
        if ray["failed"]:
            misses.append(f"view {view} failed")
        elif not verdict["codes_ok"]:
            misses.append(f"view {view} variance codes {[hex(c) for c in ray['var']]}")
        elif not within(verdict):
            misses.append(f"view {view} {describe(verdict)}")
        if verdict["decrement"] > CONVERGED_DECREMENT:
            misses.append(f"view {view} not converged (decrement {verdict['decrement']:.3g})")
        if verdict["fisher_bits"] is None:
            misses.append(f"view {view} recomputed passes differ from fit_ray")
        elif fisher_short(verdict):
            misses.append(f"view {view} largest F element {verdict['fisher_bits']} bits")
        coef = ray["next_start"]
    decrement = max(v["decrement"] for v in verdicts)
    print(f"{name}: {VIEWS} views, {summary(verdicts)}, largest decrement {decrement:.3g} "
          f"(limit {CONVERGED_DECREMENT}), {fisher_text(verdicts)}")
    for miss in misses:
        print(f"  {miss}")
    return not misses


# A VIEW OF PIXELS


def view_of_pixels(basis):
    pixels = pixel_view(basis)
    for pixel in pixels:
        pixel["start"] = [0, 0, 0]

    passed = True
    checked = []
    for view in range(VIEWS):
        verdicts = []
        for pixel in pixels:
            ray = model.fit_ray(pixel["start"], basis, pixel["response"], pixel["counts"], False)
            verdict = judge(ray, basis, pixel["response"], pixel["counts"])
            # the unchecked views are not recomputed, to save run time
            if view >= FIRST_CHECKED_VIEW:
                verdict["fisher_bits"] = fisher_bits(pixel["start"], basis, pixel["response"], pixel["counts"], ray)
            verdicts.append(verdict)
            pixel["start"] = ray["next_start"]
        failed = sum(v["failed"] for v in verdicts)
        failed_definite = sum(v["failed"] and v["positive"] for v in verdicts)
        bad_codes = sum(not v["codes_ok"] for v in verdicts)
        outside = sum(not v["failed"] and v["codes_ok"] and not within(v) for v in verdicts)
        off20 = sum(1 for v in verdicts if v["ratios"] and v["error"] > 0.2)
        unconverged = sum(v["decrement"] > CONVERGED_DECREMENT for v in verdicts)
        line = (f"  view {view}: failed {failed} ({failed_definite} with F positive definite), "
                f"codes 0 or 0xFFFF {bad_codes}, outside the bound {outside}, off by more than 20% {off20}, "
                f"decrement above {CONVERGED_DECREMENT} {unconverged}")
        if view >= FIRST_CHECKED_VIEW:
            checked.extend(verdicts)
            short = sum(fisher_short(v) for v in verdicts)
            unmatched = sum(v["fisher_bits"] is None for v in verdicts)
            line += f", largest F element under {FISHER_BITS} bits {short}"
            if unmatched:
                line += f", recomputed passes differing from fit_ray {unmatched}"
            if failed_definite or bad_codes or outside or short or unmatched:
                passed = False
                line += "  FAIL"
        else:
            line += "  (not checked)"
        print(line)
    print(f"case 3 view of {PIXELS} pixels, views {FIRST_CHECKED_VIEW} to {VIEWS - 1}: {summary(checked)}, "
          f"{fisher_text(checked)}")
    return passed


def main():
    began = time.time()
    basis = basis_table()
    results = {}
    for name, peak, start, counts in SINGLE_PIXELS:
        results[name.split(" ", 2)[1]] = single_pixel(name, peak, start, counts, basis)
    print(f"case 3 view of {PIXELS} pixels (seed {SEED}), {VIEWS} views from zero:")
    results["3"] = view_of_pixels(basis)

    failing = [name for name, ok in results.items() if not ok]
    print(f"bound on each variance's relative error: {BOUND_TEXT}; run time {time.time() - began:.1f} s")
    if failing:
        print("NUMERICS FAIL: case " + ", ".join(failing))
        sys.exit(1)
    print("NUMERICS PASS: case " + ", ".join(results))


if __name__ == "__main__":
    main()
