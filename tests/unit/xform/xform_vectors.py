#!/usr/bin/env python3
# ============================================================================
# xform_vectors.py    Reference vectors for the transform unit testbench
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys


# ----------------------------------------------------------------------------
# Fixed-point arithmetic of the transform
# ----------------------------------------------------------------------------

class Arithmetic:
    def __init__(self, width):
        self.width = width
        self.held = 0
        self.high = (1 << (width - 1)) - 1
        self.low = -(1 << (width - 1))

    def sat(self, value):
        return max(self.low, min(self.high, value))

    # The exact value of (v + 1) >>> 1 reaches 2^(W-1) for v = 2^W - 1, which
    # has no W-bit code, so it is held at the largest code.
    def scale(self, value):
        if (value + 1) >> 1 > self.high:
            self.held += 1
        return self.sat((value + 1) >> 1)

    def butterfly(self, a, b, scaled):
        total = (a[0] + b[0], a[1] + b[1])
        delta = (a[0] - b[0], a[1] - b[1])
        finish = self.scale if scaled else self.sat
        return ((finish(total[0]), finish(total[1])),
                (finish(delta[0]), finish(delta[1])))

    def rotate(self, value):
        return (self.sat(-value[1]), value[0])

    def coefficient(self, angle):
        """Rounded cosine and sine of 2 pi angle / 512 at 2^W."""
        def rounded(x):
            magnitude = math.floor(abs(x) * (1 << self.width) + 0.5)
            return magnitude if x >= 0 else -magnitude
        theta = 2.0 * math.pi * angle / 512.0
        return rounded(math.cos(theta)), rounded(math.sin(theta))

    def twiddle(self, value, angle):
        if angle % 512 == 0:
            return value
        c, s = self.coefficient(angle)
        half = 1 << (self.width - 1)
        re = (value[0] * c - value[1] * s + half) >> self.width
        im = (value[0] * s + value[1] * c + half) >> self.width
        return (self.sat(re), self.sat(im))


def bitrev7(value):
    return int(format(value, "07b")[::-1], 2)


# ----------------------------------------------------------------------------
# Lane: 128-point radix-2^2 decimation in frequency
# ----------------------------------------------------------------------------

def lane(arith, samples):
    y = list(samples)
    for block in (128, 32, 8):
        span = block // 2
        quarter = block // 4
        for base in range(0, 128, block):
            for i in range(span):
                y[base + i], y[base + i + span] = arith.butterfly(
                    y[base + i], y[base + i + span], True)
            for t in range(3 * quarter, block):
                y[base + t] = arith.rotate(y[base + t])
            for offset in (0, span):
                for i in range(quarter):
                    first = base + offset + i
                    second = first + quarter
                    y[first], y[second] = arith.butterfly(y[first], y[second], False)
            for t in range(block):
                r = (0, 2, 1, 3)[t // quarter]
                angle = r * (t % quarter) * (512 // block)
                y[base + t] = arith.twiddle(y[base + t], angle)
    for t in range(0, 128, 2):
        y[t], y[t + 1] = arith.butterfly(y[t], y[t + 1], True)
    return y


# ----------------------------------------------------------------------------
# Whole transform, in output order
# ----------------------------------------------------------------------------

def transform(arith, tones):
    """tones[m], m = 0..511; returns 128 rows of x[p + 128 q], q = 0..3."""
    lanes = [lane(arith, [tones[4 * a + b] for a in range(128)]) for b in range(4)]
    rows = []
    for t in range(128):
        p = bitrev7(t)
        z = [arith.twiddle(lanes[b][t], b * p) for b in range(4)]
        u0, u2 = arith.butterfly(z[0], z[2], True)
        u1, u3 = arith.butterfly(z[1], z[3], True)
        u3 = arith.rotate(u3)
        x0, x2 = arith.butterfly(u0, u1, False)
        x1, x3 = arith.butterfly(u2, u3, False)
        row = [x0, x1, x2, x3]
        if p % 2:
            row = [(arith.sat(-v[0]), arith.sat(-v[1])) for v in row]
        rows.append(row)
    return rows


def natural(rows):
    x = [None] * 512
    for t, row in enumerate(rows):
        p = bitrev7(t)
        for q in range(4):
            x[p + 128 * q] = row[q]
    return x


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def random_symbol(arith, rng, amplitude):
    limit = max(1, int(amplitude * (1 << (arith.width - 1))))
    tones = []
    for m in range(512):
        if rng.random() < 0.02:
            tones.append((rng.choice((arith.low, arith.high)), rng.choice((arith.low, arith.high))))
        else:
            tones.append((arith.sat(rng.randint(-limit, limit)), arith.sat(rng.randint(-limit, limit))))
    return tones


def tone_symbol(arith, m, value):
    tones = [(0, 0)] * 512
    tones[m] = value
    return tones


def extreme_symbol(arith, rng):
    """Largest minus smallest code in the first stage of every lane."""
    tones = random_symbol(arith, rng, 0.1)
    for m in range(0, 256, 3):
        tones[m] = (arith.high, arith.low)
        tones[m + 256] = (arith.low, arith.high)
    return tones


def pack(arith, pairs):
    mask = (1 << arith.width) - 1
    word = 0
    for index, (re, im) in enumerate(pairs):
        word |= (re & mask) << (2 * index * arith.width)
        word |= (im & mask) << ((2 * index + 1) * arith.width)
    return word


def ideal_error(arith, tones, rows):
    x = natural(rows)
    worst = 0.0
    spectrum = [complex(*v) for v in tones]
    for n in range(512):
        exact = sum(spectrum[m] * cmath.exp(2j * math.pi * m * n / 512) for m in range(512))
        exact *= (-1) ** n / 32.0
        worst = max(worst, abs(complex(*x[n]) - exact))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=12)
    parser.add_argument("--symbols", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check-ideal", action="store_true")
    args = parser.parse_args()
    if not 4 <= args.symbols <= 64:
        parser.error("the testbench takes 4 to 64 symbols")

    arith = Arithmetic(args.width)
    rng = random.Random(args.seed)
    digits = (8 * args.width + 3) // 4

    # symbol list: tones first, then random symbols at mixed amplitude
    symbols = []
    tone_rows = []
    for m, value in ((300, (arith.high, 0)), (217, (0, arith.low)), (411, (arith.high // 2, -(arith.high // 3)))):
        symbols.append(tone_symbol(arith, m, value))
        tone_rows.append((m, value))
    symbols.append(extreme_symbol(arith, rng))
    while len(symbols) < args.symbols:
        symbols.append(random_symbol(arith, rng, rng.choice((0.05, 0.2, 0.5, 1.0))))

    # gap after each symbol: back to back, short (inside the drain), long
    gaps = []
    for index in range(len(symbols)):
        choice = rng.random()
        if choice < 0.4:
            gaps.append(0)
        elif choice < 0.8:
            gaps.append(rng.randint(1, 70))
        else:
            gaps.append(rng.randint(71, 300))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "input.hex"), "w") as stream:
        for tones in symbols:
            for a in range(128):
                stream.write(f"{pack(arith, tones[4 * a:4 * a + 4]):0{digits}x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as stream:
        for tones in symbols:
            for row in transform(arith, tones):
                stream.write(f"{pack(arith, row):0{digits}x}\n")
    if arith.held == 0:
        sys.exit("no scaled difference reached 2^(W-1); the extreme symbol is missing")
    with open(os.path.join(args.out, "gaps.hex"), "w") as stream:
        for gap in gaps:
            stream.write(f"{gap:04x}\n")
        stream.write("ffff\n")
    with open(os.path.join(args.out, "tones.hex"), "w") as stream:
        for index in range(len(symbols)):
            if index < len(tone_rows):
                m, value = tone_rows[index]
                stream.write(f"{m:04x} {value[0] & 0xffff:04x} {value[1] & 0xffff:04x}\n")
            else:
                stream.write("ffff 0000 0000\n")

    # model against the exact inverse transform
    if args.check_ideal:
        for index, tones in enumerate(symbols[:len(tone_rows) + 2]):
            error = ideal_error(arith, tones, transform(arith, tones))
            print(f"symbol {index}: largest error against the exact transform {error:.2f} LSB")

    print(f"wrote {len(symbols)} symbols at W = {args.width} to {args.out}, "
          f"{arith.held} scaled differences held at the largest code")
    return 0


if __name__ == "__main__":
    sys.exit(main())
