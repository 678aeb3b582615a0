#!/usr/bin/env python3
"""The significance test run through the specification's test steps, bit by bit, against the solver model."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kernel_solver import decide, significance_terms

ENERGY_MAX = 2419596416
TAP_MAX = 65248


class WidthError(Exception):
    pass


def fit(name, value, bits, signed=True):
    """value held in a register or sum of the given width, which must hold it exactly."""
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise WidthError("%s = %d outside %d-bit %s" % (name, value, bits, "signed" if signed else "unsigned"))
    return value


def field(value, high, low, signed=False):
    """bits high to low of a two's-complement value."""
    bits = high - low + 1
    result = (value >> low) & ((1 << bits) - 1)
    if signed and result >> (bits - 1):
        result -= 1 << bits
    return result


def digit_codes(value, count):
    """radix-4 digit i = v(2i - 1) + v(2i) - 2 v(2i + 1), as codes (one, two, negative)."""
    bit = lambda k: (value >> k) & 1 if k >= 0 else 0
    codes = []
    for i in range(count):
        group = (bit(2 * i + 1), bit(2 * i), bit(2 * i - 1))
        one = group[1] ^ group[2]
        two = int(group in ((1, 0, 0), (0, 1, 1)))
        negative = int(group[0] == 1 and group != (1, 1, 1))
        codes.append((one, two, negative))
    return codes


def negated(codes, zero):
    """K's digits negated: negative set where the digit is positive, and every code clear where W < 0."""
    if zero:
        return [(0, 0, 0)] * len(codes)
    return [(one, two, (one | two) & (1 - negative)) for one, two, negative in codes]


class Serial:
    def __init__(self):
        self.sum = 0
        self.low = 0

    def step(self, codes, multiplicand, start=None):
        one, two, negative = codes
        assert one + two <= 1 and negative <= one | two, "codes %s" % (codes,)
        base = self.sum if start is None else start
        magnitude = one * multiplicand + 2 * two * multiplicand
        total = fit("serial sum", base + (-magnitude if negative else magnitude), 46)
        self.low = (self.low >> 2) | ((total & 3) << 12)
        self.sum = fit("S", total >> 2, 46)


class Accumulator:
    def __init__(self):
        self.value = 0

    def take(self, x, y, subtract, start):
        product = fit("product", fit("x", x, 26) * fit("y", y, 17), 43)
        self.value = fit("accumulator", start - product if subtract else start + product, 58)
        return self.value


def steps(a00, a01, a02, b, lanes, e_t, count, sig, d_override=None):
    """ks_pass and the intermediate values, edge by edge. lanes hold -Jr(-1), -Ji(-1), -Jr(+1), -Ji(+1)."""
    (b0r, b0i), (b1r, b1i), (b2r, b2i) = b
    a01r, a01i = a01
    a02r, a02i = a02
    acc = Accumulator()
    serial = Serial()

    # edges 16 and 17
    multiplicand = fit("X", e_t, 44)
    weight = (16 * ((count - 3) % 1024) + sig) % (1 << 14)

    # edges 20 to 27: abs(b0)^2, W and u(-1)i, which enters the chain at 25
    acc.take(b0r, b0r, True, 0)
    acc.take(b0i, b0i, True, acc.value)
    a00_codes = digit_codes(a00, 6)
    serial.step(a00_codes[0], multiplicand, start=field(acc.value, 45, 0, signed=True))
    acc.take(a00, b1i, False, 0)
    serial.step(a00_codes[1], multiplicand)
    acc.take(a01r, b0i, True, acc.value)
    serial.step(a00_codes[2], multiplicand)
    acc.take(a01i, b0r, False, acc.value)
    serial.step(a00_codes[3], multiplicand)
    chain = [fit("u(-1)i", acc.value, 26)]
    acc.take(a00, b2r, False, 0)
    serial.step(a00_codes[4], multiplicand)
    acc.take(a02r, b0r, True, acc.value)
    serial.step(a00_codes[5], multiplicand)
    acc.take(a02i, b0i, True, acc.value)

    # edge 28: X = W and u(+1)r, then -T over edges 30 to 36 and u(+1)i, u(-1)r
    w = fit("W", serial.sum * 4096 + (serial.low >> 2), 44)
    multiplicand = w
    chain.append(fit("u(+1)r", acc.value, 26))
    acc.take(a00, b2i, False, 0)
    sig_codes = negated(digit_codes(sig, 7), w < 0)
    acc.take(a02r, b0i, True, acc.value)
    acc.take(a02i, b0r, False, acc.value)
    serial.step(sig_codes[0], multiplicand, start=0)
    chain.append(fit("u(+1)i", acc.value, 26))
    acc.take(a00, b1r, False, 0)
    serial.step(sig_codes[1], multiplicand)
    acc.take(a01r, b0r, True, acc.value)
    serial.step(sig_codes[2], multiplicand)
    acc.take(a01i, b0i, True, acc.value)
    serial.step(sig_codes[3], multiplicand)

    # edges 34 to 37: D, with u(-1)r read from the accumulator and the rest from the chain's end
    acc.take(fit("u(-1)r", acc.value, 26), lanes[0], True, 0)
    serial.step(sig_codes[4], multiplicand)
    acc.take(chain[0], lanes[1], True, acc.value)
    serial.step(sig_codes[5], multiplicand)
    acc.take(chain[1], lanes[2], True, acc.value)
    serial.step(sig_codes[6], multiplicand)
    acc.take(chain[2], lanes[3], True, acc.value)
    if d_override is not None:
        acc.value = d_override
    d = fit("D", acc.value, 44)

    # -T', clamped where S < -2^29
    clamped = serial.sum < -(1 << 29)
    threshold = -(1 << 43) if clamped else field(serial.sum, 29, 0, signed=True) * (1 << 14) + serial.low
    fit("-T'", threshold, 44)

    # edge 38: Dh, and B = Dl M - T' 2^14
    high = field(acc.value, 43, 22, signed=True)
    acc.take(field(acc.value, 21, 0), weight, False, threshold * (1 << 14))

    # edge 39: only bits 57 to 22 of B, bit 57 into bit 36 alone, and bit 36 of the sum.
    # Dh enters the x operand from X bits 21 to 0 without its sign, so the sum
    # is Dh M + (B >> 22) only where Dh >= 0, the one case in which it is read.
    start = field(acc.value, 57, 22) | (field(acc.value, 57, 57) << 36)
    held = high & ((1 << 22) - 1)
    if high >= 0:
        fit("sum at edge 39", (acc.value >> 22) + high * weight, 37)
    total = (start + fit("x", held, 26) * weight) & ((1 << 58) - 1)
    passed = sig == 0 or (high >= 0 and field(total, 36, 36) == 0)
    return passed, {"D": d, "W": w, "-T'": threshold, "clamped": clamped}


def release_1_2(d, w, count, sig):
    """the release 1.2 block's comparison, with M wrapped to 14 bits, so also defined for N at most 3."""
    weight = (16 * ((count - 3) % 1024) + sig) % (1 << 14)
    return sig == 0 or (d >= 0 and (d * weight) >> 14 >= sig * w)


def check(case, counts):
    a00, a01, a02, b, lanes, e_t, count, sig = case[:8]
    d_override = case[8] if len(case) > 8 else None
    norm = {"a00": a00, "a01": a01, "a02": a02, "b": b}
    taps = [(-lanes[0], -lanes[1]), (-lanes[2], -lanes[3])]
    d, w = significance_terms(norm, taps, e_t)
    if d_override is not None:
        d = d_override
    want = release_1_2(d, w, count, sig)
    if count > 3:
        assert decide(d, w, count, sig) == want
    got, values = steps(a00, a01, a02, b, lanes, e_t, count, sig, d_override)
    if values["D"] != d or values["W"] != w or got != want:
        raise AssertionError("case %s: steps give %s (D %d, W %d), the model %s (D %d, W %d)"
                             % (case, got, values["D"], values["W"], want, d, w))
    counts.passed += want
    counts.clamped += values["clamped"]
    counts.cases += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=10000)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    class Counts:
        cases = passed = clamped = 0

    def pick(low, high):
        if rng.random() < 0.2:
            return min(max(rng.choice([low, high, low + 1, high - 1, 0]), low), high)
        return rng.randint(low, high)

    def inputs(energy_max=ENERGY_MAX, counts=(8, 577)):
        return (pick(0, 2047), (pick(-2048, 2047), pick(-2048, 2047)), (pick(-2048, 2047), pick(-2048, 2047)),
                [(pick(-4096, 4095), pick(-4096, 4095)) for _ in range(3)], [pick(-TAP_MAX, TAP_MAX) for _ in range(4)],
                pick(0, energy_max), pick(*counts), pick(0, 4095))

    # random solves over the full ranges, and with small energies so that both outcomes occur
    for _ in range(arguments.cases):
        check(inputs(), Counts)
        check(inputs(energy_max=rng.choice([0, 100, 10 ** 4, 10 ** 6])), Counts)

    # N at most 3, where M wraps
    for _ in range(arguments.cases // 4):
        case = inputs(energy_max=rng.choice([0, 10 ** 4, ENERGY_MAX]), counts=(0, 3))
        sig = rng.choice([16, 32, 48, case[7]])
        check(case[:7] + (sig, rng.randint(-(1 << 43) + 1, (1 << 43) - 1)), Counts)

    # D exactly at the threshold D M = K W 2^14 and beside it, with a00 = 1 and b0 = 0 so that W = e_t
    zeros = [(0, 0)] * 3
    for _ in range(arguments.cases // 4):
        sig = rng.randint(1, 4095)
        count = rng.choice([8, 577, rng.randint(4, 577)])
        weight = 16 * (count - 3) + sig
        scale = rng.randint(0, min((1 << 29) // sig, ENERGY_MAX // weight))
        for delta in (-1, 0, 1, -(1 << 22), 1 << 22, -(1 << 21), (1 << 21) - 1):
            d = sig * scale * (1 << 14) + delta
            if abs(d) < (1 << 43):
                check((1, (0, 0), (0, 0), zeros, [0] * 4, weight * scale, count, sig, d), Counts)

    # extremes of every sum, and T either side of the clamp
    for a00 in (0, 1, 2047):
        for e_t in (0, 1, 1 << 31, ENERGY_MAX, (1 << 32) - 1):
            for b0 in ((0, 0), (-4096, -4096), (4095, -4096)):
                for sig in (0, 1, 2048, 4095):
                    for count in (0, 3, 4, 8, 577):
                        for d in (-(1 << 43) + 1, -1, 0, 1, (1 << 43) - 1, 6567009714176, -6567009714176):
                            check((a00, (0, 0), (0, 0), [b0] + zeros[1:], [0] * 4, e_t, count, sig, d), Counts)
    for count, sig in ((0, 48), (1, 32), (2, 16)):
        for b0, e_t in (((100, 0), 0), ((0, 0), 0), ((0, 0), 1000)):
            for d in (-(1 << 43) + 1, -5, -1, 0, 1, (1 << 43) - 1):
                check((1, (0, 0), (0, 0), [b0] + zeros[1:], [0] * 4, e_t, count, sig, d), Counts)
    for e_t in ((1 << 31) - 1, 1 << 31, (1 << 31) + 1):
        check((2, (0, 0), (0, 0), zeros, [0] * 4, e_t, 577, 2048, (1 << 43) - 1), Counts)
    extreme = (2047, (-2048, -2048), (-2048, -2048), [(-4096, -4096)] * 3, [-TAP_MAX] * 4, ENERGY_MAX, 577, 4095)
    check(extreme, Counts)

    print("significance steps: %d cases, %d pass, %d clamped, every one equal to the solver model"
          % (Counts.cases, Counts.passed, Counts.clamped))


if __name__ == "__main__":
    main()
