#!/usr/bin/env python3
# ============================================================================
# otx_xform_table_gen.py    Writes otx_xform_table_pkg.sv, the twiddle table
# ============================================================================

import decimal
import os
import sys

PRECISION = 30
WIDTHS = range(8, 17)
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "otx_xform_table_pkg.sv")

decimal.getcontext().prec = 60
D = decimal.Decimal


# ----------------------------------------------------------------------------
# Exact cosine in decimal arithmetic
# ----------------------------------------------------------------------------

def pi():
    # Machin's formula
    def arctan_inverse(n):
        total = D(0)
        power = D(1) / n
        square = D(n) * n
        k = 0
        while True:
            term = power / (2 * k + 1)
            if term < D(10) ** -58:
                return total
            total += term if k % 2 == 0 else -term
            power /= square
            k += 1
    return 16 * arctan_inverse(5) - 4 * arctan_inverse(239)


def cosine(x):
    total = D(0)
    term = D(1)
    k = 0
    while abs(term) > D(10) ** -58:
        total += term
        term = -term * x * x / ((2 * k + 1) * (2 * k + 2))
        k += 1
    return total


def round_away(value):
    magnitude = int((abs(value) + D("0.5")).to_integral_value(rounding=decimal.ROUND_FLOOR))
    return magnitude if value >= 0 else -magnitude


# ----------------------------------------------------------------------------
# Quarter-wave table and its check at every width in use
# ----------------------------------------------------------------------------

PI = pi()
exact = [cosine(PI * k / 256) for k in range(129)]
table = [round_away(value * (1 << PRECISION)) for value in exact]

for width in WIDTHS:
    shift = PRECISION - width
    for k, value in enumerate(exact):
        direct = round_away(value * (1 << width))
        derived = (table[k] + (1 << (shift - 1))) >> shift
        # a tie hidden by the first rounding would show here
        if direct != derived:
            sys.exit(f"table at 2^{PRECISION} rounds angle {k} wrongly at width {width}")

lines = []
for k, value in enumerate(table):
    lines.append(f"      {k:3d}:    quarter_cosine = {value};")
cases = "\n".join(lines)

text = f"""// ============================================================================
// otx_xform_table_pkg.sv    Twiddle cosine table, written by otx_xform_table_gen.py
// ============================================================================

package otx_xform_table_pkg;

  // ==========================================================================
  // Quarter wave
  // ==========================================================================

  // Entries are round(2^{PRECISION} cos(pi k / 256)). The generator checks that
  // rounding them again to 2^W gives round(2^W cos) exactly for W = {WIDTHS.start} to {WIDTHS.stop - 1}.
  function automatic int quarter_cosine(input int k);
    quarter_cosine = 0;
    case (k)
{cases}
      default: quarter_cosine = 0;
    endcase
  endfunction

  function automatic int quarter_round(input int width, input int k);
    quarter_round = (quarter_cosine(k) + (1 << ({PRECISION} - width - 1))) >>> ({PRECISION} - width);
  endfunction

  // ==========================================================================
  // Full circle, angle in units of 2 pi / 512
  // ==========================================================================

  function automatic int twiddle_cosine(input int width, input int angle);
    int folded;
    int offset;
    folded = angle % 512;
    offset = folded % 128;
    case (folded / 128)
      0:       twiddle_cosine = quarter_round(width, offset);
      1:       twiddle_cosine = -quarter_round(width, 128 - offset);
      2:       twiddle_cosine = -quarter_round(width, offset);
      default: twiddle_cosine = quarter_round(width, 128 - offset);
    endcase
  endfunction

  function automatic int twiddle_sine(input int width, input int angle);
    twiddle_sine = twiddle_cosine(width, angle + 384);
  endfunction

  function automatic int bit_reverse7(input int value);
    bit_reverse7 = 0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      bit_reverse7 = bit_reverse7 | (((value >> bit_index) & 1) << (6 - bit_index));
    end
  endfunction

endpackage
"""

with open(OUTPUT, "w") as stream:
    stream.write(text)
print(f"wrote {OUTPUT}")
