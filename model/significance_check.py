#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from doppler_check import RECOMMENDED_SIG
from dubhe_cpe_model import quantize, wrap
from kernel_solver import (DET_MIN_BITS, RECIP, RECIP_INDEX_BITS, decide, factor, normalized, significance_terms,
                           solve_taps)

PILOTS = 72
SOLVES = 200
AMPLITUDE = 3200.0
PILOT_BOOST = 4.0 / 3.0
LEVELS = np.array([-3, -1, 1, 3]) / np.sqrt(10)

# name, pilot noise in dB (None for none), magnitude of J(-1) and J(+1), and the least and most solves of
# SOLVES that may pass at T; None where the rounding decides (the specification's resolution of the test)
CASES = [
    ("noise-free, no side taps", None, 0.0, None),
    ("noise -20 dB, no side taps", -20.0, 0.0, (0, 10)),
    ("noise -30 dB, no side taps", -30.0, 0.0, None),
    ("noise-free, side taps 0.02", None, 0.02, (190, SOLVES)),
    ("noise -20 dB, side taps 0.05", -20.0, 0.05, (190, SOLVES)),
    ("noise -20 dB, side taps 0.10", -20.0, 0.10, (190, SOLVES)),
    ("noise -30 dB, side taps 0.02", -30.0, 0.02, (190, SOLVES)),
    ("noise -30 dB, side taps 0.05", -30.0, 0.05, (190, SOLVES)),
]


def to_int(values):
    """Carrier values as the derotator leaves them (12-bit input scaled by 8), before the quantizer."""
    return [(int(round(v.real)), int(round(v.imag))) for v in values]


def sums(regressors, targets):
    """Normal equations and target energy exactly as the kernel estimator accumulates them."""
    a = [[(0, 0)] * 3 for _ in range(3)]
    b = [(0, 0)] * 3
    energy = 0
    for vector, target in zip(regressors, targets):
        for row in range(3):
            ar, ai = vector[row]
            for column in range(row, 3):
                br, bi = vector[column]
                old_r, old_i = a[row][column]
                a[row][column] = (wrap(old_r + ar * br + ai * bi, 36), wrap(old_i + ar * bi - ai * br, 36))
            old_r, old_i = b[row]
            b[row] = (wrap(old_r + ar * target[0] + ai * target[1], 36),
                      wrap(old_i + ar * target[1] - ai * target[0], 36))
        energy += target[0] ** 2 + target[1] ** 2
    full = [[a[row][column] if column >= row else (a[column][row][0], -a[column][row][1]) for column in range(3)]
            for row in range(3)]
    return full, b, energy


def centre_tap(A, b):
    """The solver's J(0), which release 1.1 forms only as a magnitude, for the form that R26 rejected."""
    _, _, det, numerators = factor(A, b)
    exponent = det.bit_length() if det > 0 else 0
    if exponent < DET_MIN_BITS:
        return 0, 0
    shift = exponent - DET_MIN_BITS
    recip = RECIP[(det >> (exponent - 1 - RECIP_INDEX_BITS)) & (2 ** RECIP_INDEX_BITS - 1)]
    scaled = [max(-2047, min(2047, n >> shift)) for n in numerators[:2]]
    return tuple((n * recip + 64) >> 7 for n in scaled)


def one_solve(rng, noise_db, side):
    """One symbol's sums: stored channel, neighbours and targets of PILOTS scattered pilots."""
    channel = (rng.normal(size=PILOTS) + 1j * rng.normal(size=PILOTS)) / np.sqrt(2)
    sign = rng.choice([-1.0, 1.0], PILOTS)
    pilot = channel * sign * PILOT_BOOST
    left = channel * (rng.choice(LEVELS, PILOTS) + 1j * rng.choice(LEVELS, PILOTS))
    right = channel * (rng.choice(LEVELS, PILOTS) + 1j * rng.choice(LEVELS, PILOTS))
    centre = np.exp(1j * rng.uniform(-0.05, 0.05)) * (1 + rng.uniform(-0.02, 0.02))
    taps = side * np.exp(1j * rng.uniform(0, 2 * np.pi, 2))
    target = centre * pilot + taps[0] * left + taps[1] * right
    if noise_db is not None:
        noise = 10 ** (noise_db / 20) / np.sqrt(2)
        target = target + noise * (rng.normal(size=PILOTS) + 1j * rng.normal(size=PILOTS))

    # the stored channel carries the pilot's sign, and the estimator multiplies it back
    stored = to_int(AMPLITUDE * pilot * sign)
    left_q = to_int(AMPLITUDE * left)
    right_q = to_int(AMPLITUDE * right)
    target_q = to_int(AMPLITUDE * target)
    regressors = []
    targets = []
    for n in range(PILOTS):
        s = int(sign[n])
        regressors.append([(quantize(s * stored[n][0]), quantize(s * stored[n][1])),
                           (quantize(left_q[n][0]), quantize(left_q[n][1])),
                           (quantize(right_q[n][0]), quantize(right_q[n][1]))])
        targets.append((quantize(target_q[n][0]), quantize(target_q[n][1])))
    return sums(regressors, targets)


def measure(rng, noise_db, side, sig):
    counts = dict.fromkeys(("d negative", "d zero", "clamped", "old negative", "old r negative", "pass 0", "pass t",
                            "j0 near 1"), 0)
    for _ in range(SOLVES):
        A, b, energy = one_solve(rng, noise_db, side)
        ok, _, j0q, j = solve_taps(A, b, 3, 16, 2048, 4096)
        assert ok, "invalid solve"
        norm = normalized(A, b)
        e_t = energy >> norm["s"]
        d, w = significance_terms(norm, j, e_t)
        counts["d negative"] += d < 0
        counts["d zero"] += d == 0
        counts["clamped"] += (w << 14) - d < 0
        counts["pass 0"] += decide(d, w, PILOTS, 0)
        counts["pass t"] += decide(d, w, PILOTS, sig)
        counts["j0 near 1"] += abs(j0q - 16384) < 1024

        # the form that R26 rejected, from the solver's J(0)
        j0r, j0i = centre_tap(A, b)
        a00 = norm["a00"]
        (b0r, b0i), (b1r, b1i), (b2r, b2i) = norm["b"]
        explained = b0r * j0r + b0i * j0i + b1r * j[0][0] + b1i * j[0][1] + b2r * j[1][0] + b2i * j[1][1]
        counts["old negative"] += a00 * explained - (b0r * b0r + b0i * b0i) * 2 ** 14 < 0
        counts["old r negative"] += (e_t << 14) - explained < 0
    return counts


def corners():
    """The test at the extremes of the ranges that the arithmetic is sized for; an assertion fires on overflow."""
    norm = {"a00": 2047, "a01": (-2048, -2048), "a02": (-2048, -2048), "b": [(-4096, -4096)] * 3, "s": 0}
    # each target component is at most 1,448, since abs(C) + abs(S) <= 23,170
    largest = 577 * 2 * 1448 ** 2
    checked = 0
    for jr in (-65248, 65248):
        for ji in (-65248, 65248):
            for e_t in (0, largest):
                for count in (8, 577):
                    for sig in (0, 1, 4095):
                        for b0 in ((-4096, -4096), (4095, 4095), (-4096, 4095)):
                            trial = dict(norm, b=[b0, (-4096, 4095), (4095, -4096)])
                            d, w = significance_terms(trial, [(jr, ji), (jr, -ji)], e_t)
                            decide(d, w, count, sig)
                            checked += 1
    return checked


def forms(rng, trials):
    """Both forms of the comparison over random and boundary D, W, N and K; decide asserts that they agree."""
    for _ in range(trials):
        d = int(rng.integers(-2 ** 43, 2 ** 43)) >> int(rng.integers(0, 43))
        w = int(rng.integers(-33554432, 4952913863553)) >> int(rng.integers(0, 43))
        count = int(rng.integers(8, 578))
        sig = int(rng.integers(0, 4096))
        decide(d, w, count, sig)
        decide(d, (d >> 14) + int(rng.integers(-1, 2)), count, sig)
        decide(0, w, count, sig)
    return trials * 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sig", type=int, default=RECOMMENDED_SIG, help="KERNEL_SIG to measure the pass rates at")
    parser.add_argument("--seed", type=int, default=26)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    print("%d corner cases and %d random comparisons: widths hold and both forms agree" % (corners(),
                                                                                             forms(rng, 20000)))
    print("%d solves a row, N = %d (1K PP1), J(0) within 0.05 rad and 2%% of 1, KERNEL_SIG %d (T = %.4g)" % (
        SOLVES, PILOTS, args.sig, args.sig / 16))
    print("%-30s %7s %6s %8s %9s %10s %7s %7s %9s" % ("case", "D < 0", "D = 0", "clamped", "old form", "old R < 0",
                                                      "pass 0", "pass T", "J0 near 1"))
    failed = []
    for name, noise_db, side, bounds in CASES:
        counts = measure(rng, noise_db, side, args.sig)
        print("%-30s %7d %6d %8d %9d %10d %7d %7d %9d" % (
            name, counts["d negative"], counts["d zero"], counts["clamped"], counts["old negative"],
            counts["old r negative"], counts["pass 0"], counts["pass t"], counts["j0 near 1"]))
        if counts["pass 0"] != SOLVES:
            failed.append("%s: %d of %d pass with the test bypassed" % (name, counts["pass 0"], SOLVES))
        if bounds and not bounds[0] <= counts["pass t"] <= bounds[1]:
            failed.append("%s: %d of %d pass at T, expected %d to %d" % (name, counts["pass t"], SOLVES, *bounds))
    if failed:
        print("FAIL " + "; ".join(failed))
        return 1
    print("PASS the test rejects absent side taps and passes present ones at T")
    return 0


if __name__ == "__main__":
    sys.exit(main())
