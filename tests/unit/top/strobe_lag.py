#!/usr/bin/env python3
# ============================================================================
# strobe_lag.py    Strobe lag per modulation from group write times
# ============================================================================

# The link delivers one beat per quarter cycle from the first beat, accepted
# at sym edge A. The mapper may use beat j from edge A + 4j + 1, starts one
# group per sym cycle and writes it two edges after that. Word w of the grid
# is read at Es + 2w, so group g must be written by Es + 2 * (g // 2) - 1.
# The lag Es - A is the largest shortfall over the data groups 19..108,
# rounded up to a quarter cycle. Pacing is left out: it only holds the mapper
# back where the link is faster than the reads.

LABELS_PER_BEAT = {0: 128, 1: 64, 2: 42}
NAMES = {0: "QPSK", 1: "16-QAM", 2: "64-QAM"}


def data_tones():
    tones = {}
    index = 0
    for m in range(512):
        magnitude = abs(m - 256)
        if 1 < magnitude <= 177 and not (magnitude % 20 == 10 and magnitude <= 150):
            tones[m] = index
            index += 1
    return tones


def lag(modulation, pairing, tones):
    labels_per_tone = 2 if pairing else 4
    extract = -(10 ** 9)
    shortfall = -(10 ** 9)
    for group in range(19, 109):
        last_tone = max(tones[m] for m in range(4 * group, 4 * group + 4) if m in tones)
        last_label = labels_per_tone * (last_tone + 1) - 1
        beat = last_label // LABELS_PER_BEAT[modulation]
        extract = max(4 * beat + 1, extract + 1)
        shortfall = max(shortfall, extract + 2 + 1 - 2 * (group // 2))
    return shortfall


def main():
    tones = data_tones()
    print(f"{'modulation':<12}{'pairing':<9}{'shortfall':>10}{'lag':>6}")
    for modulation in (0, 1, 2):
        for pairing in (0, 1):
            shortfall = lag(modulation, pairing, tones)
            rounded = max(0, -(-shortfall // 4) * 4)
            print(f"{NAMES[modulation]:<12}{pairing:<9}{shortfall:>10}{rounded:>6}")


if __name__ == "__main__":
    main()
