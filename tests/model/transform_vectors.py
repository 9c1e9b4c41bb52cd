#!/usr/bin/env python3
# ============================================================================
# transform_vectors.py    Second transform implementation for the self-test
# ============================================================================
#
# Prints the checksums that otx_model_test.sv holds as TRANSFORM_CHECKSUM.
# Written separately from the package, from the same arithmetic rules.

import math
import sys

WORD_LENGTH = 12


def sat(value, width=WORD_LENGTH):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def scale(value):
    return sat((value + 1) >> 1)


def coefficient(value):
    scaled = (1 << WORD_LENGTH) * value
    return int(math.floor(abs(scaled) + 0.5)) * (1 if scaled >= 0 else -1)


def multiply(sample, turns, size):
    """sample * e^{+j 2 pi turns / size}, rounded as the twiddle multiplier."""
    if turns % size == 0:
        return sample
    angle = 2 * math.pi * turns / size
    c = coefficient(math.cos(angle))
    s = coefficient(math.sin(angle))
    re, im = sample
    half = 1 << (WORD_LENGTH - 1)
    return (sat((re * c - im * s + half) >> WORD_LENGTH), sat((re * s + im * c + half) >> WORD_LENGTH))


def add(a, b, scaled):
    total = (a[0] + b[0], a[1] + b[1])
    return (scale(total[0]), scale(total[1])) if scaled else (sat(total[0]), sat(total[1]))


def subtract(a, b, scaled):
    return add(a, (-b[0], -b[1]), scaled)


def times_j(sample):
    return (sat(-sample[1]), sample[0])


def lane(samples):
    y = list(samples)
    for block in (128, 32, 8):
        quarter = block // 4
        for base in range(0, 128, block):
            top = y[base:base + block]
            first = [add(top[i], top[i + 2 * quarter], True) for i in range(2 * quarter)]
            second = [subtract(top[i], top[i + 2 * quarter], True) for i in range(2 * quarter)]
            top = first + second
            top[3 * quarter:] = [times_j(v) for v in top[3 * quarter:]]
            for offset in (0, 2 * quarter):
                a = top[offset:offset + quarter]
                b = top[offset + quarter:offset + 2 * quarter]
                top[offset:offset + quarter] = [add(p, q, False) for p, q in zip(a, b)]
                top[offset + quarter:offset + 2 * quarter] = [subtract(p, q, False) for p, q in zip(a, b)]
            order = (0, 2, 1, 3)
            for t in range(block):
                top[t] = multiply(top[t], order[t // quarter] * (t % quarter), block)
            y[base:base + block] = top
    for t in range(0, 128, 2):
        y[t], y[t + 1] = add(y[t], y[t + 1], True), subtract(y[t], y[t + 1], True)
    return y


def transform(u):
    lanes = [lane([u[4 * a + b] for a in range(128)]) for b in range(4)]
    x = [None] * 512
    for t in range(128):
        p = int(format(t, "07b")[::-1], 2)
        z = [multiply(lanes[b][t], b * p, 512) for b in range(4)]
        u0 = add(z[0], z[2], True)
        u2 = subtract(z[0], z[2], True)
        u1 = add(z[1], z[3], True)
        u3 = times_j(subtract(z[1], z[3], True))
        x[p] = add(u0, u1, False)
        x[p + 256] = subtract(u0, u1, False)
        x[p + 128] = add(u2, u3, False)
        x[p + 384] = subtract(u2, u3, False)
    return [(sat(-v[0]), sat(-v[1])) if n % 2 else v for n, v in enumerate(x)]


def test_input(seed, amplitude):
    """Linear congruential input, identical to the self-test's."""
    state = seed
    u = []
    for _ in range(512):
        values = []
        for _ in range(2):
            state = (state * 1103515245 + 12345) % (1 << 31)
            values.append((state >> 8) % (2 * amplitude) - amplitude)
        u.append(tuple(values))
    return u


def checksum(x):
    return sum(re * (2 * n + 1) + im * (2 * n + 2) for n, (re, im) in enumerate(x))


def main():
    for seed, amplitude in ((1, 256), (2, 2048)):
        x = transform(test_input(seed, amplitude))
        print(f"seed {seed} amplitude {amplitude}: checksum {checksum(x)}, x[0] {x[0]}, x[511] {x[511]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
