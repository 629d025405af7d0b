"""Checks the logged result beats and previous-result words against the reference model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import bde_model as bde


def signed20(value):
    return bde.to_signed(value, bde.COEF_BITS)


def main(path):
    rays, beats, prevs = [], [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "RAY":
                rays.append(words[1:])
            elif words[0] == "BEATS":
                beats.append(words[1:])
            elif words[0] == "PREV":
                prevs.append(words[1:])
    if not rays or len(rays) != len(beats) or len(rays) != len(prevs):
        print("CHECK FAIL: %d rays, %d beat pairs, %d previous-result writes" % (len(rays), len(beats), len(prevs)))
        return 1
    errors = 0
    for ray_words, beat_words, prev_words in zip(rays, beats, prevs):
        pixel, view = int(ray_words[0]), int(ray_words[1])
        coef_word, var_word = int(ray_words[2], 16), int(ray_words[3], 16)
        failed, two_basis = bool(int(ray_words[4])), bool(int(ray_words[5]))
        counts = [int(word, 16) for word in ray_words[6:10]]
        coef = [signed20(coef_word >> (20 * k)) for k in range(3)]
        var = [(var_word >> (16 * k)) & 0xFFFF for k in range(3)]
        if failed:
            var = [0xFFFF, 0xFFFF, 0 if two_basis else 0xFFFF]
        ray = {"coef": coef, "var": var, "failed": failed, "two_basis": two_basis,
               "saturated": any(c == 0xFFFF for c in counts),
               "next_start": [0, 0, 0] if failed else coef}
        beat0, beat1 = bde.result_beats(ray, pixel, view)
        seen = (int(beat_words[0]), int(beat_words[1]), int(beat_words[2], 16), int(beat_words[3], 16))
        if seen != (pixel, view % 128, beat0, beat1):
            print("pixel %d view %d: beats %x %x, model %x %x" % (pixel, view, seen[2], seen[3], beat0, beat1))
            errors += 1
        prev = (int(prev_words[0]), int(prev_words[1]), int(prev_words[2], 16))
        if prev != (pixel % 2, pixel // 2, bde.prev_word(ray)):
            print("pixel %d view %d: previous result %s, model %x" % (pixel, view, prev, bde.prev_word(ray)))
            errors += 1
    print("CHECK %s: %d rays against the model, %d mismatches" % ("PASS" if errors == 0 else "FAIL", len(rays), errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
