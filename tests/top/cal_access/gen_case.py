#!/usr/bin/env python3
# Writes the calibration-access case into the folder given: one view in which
# every pixel has its own calibration and its own result from the model.
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))
import bde_model as bde
import gen_cases


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    gen_cases.CASE_DIR = out
    case = gen_cases.Case("cal_access", range(bde.NUM_PIXELS), 1, seed=17)
    case.write()
    failed = sum(ray["failed"] for ray, _ in case.results[0])
    saturated = sum(ray["saturated"] for ray, _ in case.results[0])
    print("cal_access: %d pixels, 1 view, %d failed, %d saturated" % (len(case.pixels), failed, saturated))


if __name__ == "__main__":
    main()
