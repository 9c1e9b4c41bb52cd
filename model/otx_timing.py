#!/usr/bin/env python3
# ============================================================================
# otx_timing.py    Strobe lag, emission wait and latency tables
# ============================================================================

import argparse
import sys

# ============================================================================
# Tone map and link framing
# ============================================================================

FFT_SIZE = 512
LANE_SIZE = 128
FIRST_DATA_GROUP = 19
LAST_DATA_GROUP = 108
LATENCY_LIMIT_HALF = 104
MODULATION_NAMES = ["QPSK", "16-QAM", "64-QAM"]
PREFIXES = [48, 96, 192]


def is_data_tone(m):
    k = m - FFT_SIZE // 2
    magnitude = abs(k)
    if magnitude >= 178 or magnitude <= 1:
        return False
    if 10 <= magnitude <= 150 and magnitude % 20 == 10:
        return False
    return True


DATA_TONES = [m for m in range(FFT_SIZE) if is_data_tone(m)]
DATA_INDEX = {m: d for d, m in enumerate(DATA_TONES)}


def labels_per_beat(modulation):
    return 256 // (2 * (modulation + 1))


def beats_per_symbol(modulation, pairing):
    labels = 672 if pairing else 1344
    per_beat = labels_per_beat(modulation)
    return (labels + per_beat - 1) // per_beat


def group_last_beat(group, modulation, pairing):
    """Last link beat holding a label of this group, or None for a guard group."""
    indices = [DATA_INDEX[m] for m in range(4 * group, 4 * group + 4) if m in DATA_INDEX]
    if not indices:
        return None
    labels_per_tone = 2 if pairing else 4
    last_label = labels_per_tone * max(indices) + labels_per_tone - 1
    return last_label // labels_per_beat(modulation)


def beat_groups(modulation, pairing):
    """For every beat, the last data group that reads a label from it."""
    labels_per_tone = 2 if pairing else 4
    per_beat = labels_per_beat(modulation)
    last_group = {}
    for d, m in enumerate(DATA_TONES):
        for label in range(labels_per_tone * d, labels_per_tone * d + labels_per_tone):
            last_group[label // per_beat] = m // 4
    return last_group


# ============================================================================
# Output emission against the transform's output order
# ============================================================================

def bit_reverse7(value):
    return int(format(value, "07b")[::-1], 2)


def output_half(n):
    """Half cycle, counted from the transform's first output, in which x[n] is produced."""
    return bit_reverse7(n % LANE_SIZE) // 2


def beat_samples(prefix, beat):
    samples = []
    for j in range(8):
        s = 8 * beat + j
        samples.append(FFT_SIZE - prefix + s if s < prefix else s - prefix)
    return samples


def beat_ready(prefix, beat):
    """Earliest half cycle at which this beat can be read: after all its samples are produced."""
    return max(output_half(n) for n in beat_samples(prefix, beat)) + 1


def emission_wait(prefix):
    """Earliest emission start after which every beat follows without a gap."""
    beats = prefix // 8 + FFT_SIZE // 8
    need = [beat_ready(prefix, e) - e for e in range(beats)]
    wait = max(need)
    binding = need.index(wait)

    # beat by beat: the wait holds every beat, one half cycle less misses one
    for e in range(beats):
        if wait + e < beat_ready(prefix, e):
            raise AssertionError(f"P={prefix}: beat {e} not ready at start {wait}")
    if all(wait - 1 + e >= beat_ready(prefix, e) for e in range(beats)):
        raise AssertionError(f"P={prefix}: start {wait - 1} also works")
    return wait, binding, beats


# ============================================================================
# Mapper and link against the grid read
# ============================================================================

def group_labels(group, pairing):
    tones = sum(1 for m in range(4 * group, 4 * group + 4) if m in DATA_INDEX)
    return tones * (2 if pairing else 4)


def run_mapper(modulation, pairing, lag, margin, settings):
    """Accept and write times in sym cycles, from the quarter edge of the first beat.

    The link offers a beat at every quarter edge. A beat is accepted when the
    beat buffer has a free slot and the mapper holds labels for fewer than
    settings.intake sym cycles of writing, as seen settings.ready sym cycles
    before the accepting edge. Each data group is written into all four grids
    in one sym cycle, once its last beat is in the buffer, after the previous
    group, and no more than the margin ahead of the grid read of its word.
    """
    per_beat = labels_per_beat(modulation)
    beat_count = beats_per_symbol(modulation, pairing)
    total_labels = 672 if pairing else 1344
    last_group_of_beat = beat_groups(modulation, pairing)
    threshold = settings.intake * 4 * (2 if pairing else 4)
    groups = list(range(FIRST_DATA_GROUP, LAST_DATA_GROUP + 1))
    accept = []
    write = {}
    written_labels = [0]
    freed_beats = [0]
    next_group = 0
    time = 0

    def read_edge(group):
        return lag + 2 * (group // 2)

    while next_group < len(groups) or len(accept) < beat_count:
        # link, one beat per quarter edge
        if time % 4 == 0 and len(accept) < beat_count:
            seen = max(time - settings.ready, 0)
            held_beats = len(accept) - freed_beats[seen]
            held_labels = min(len(accept) * per_beat, total_labels) - written_labels[seen]
            if not accept or (held_beats < settings.beat_buffer and held_labels < threshold):
                accept.append(time)

        # mapper, one group per sym cycle
        written = written_labels[-1]
        if next_group < len(groups):
            group = groups[next_group]
            last_beat = group_last_beat(group, modulation, pairing)
            labels_in = last_beat < len(accept) and accept[last_beat] + settings.mapper <= time
            if labels_in and time >= read_edge(group) - margin:
                write[group] = time
                next_group += 1
                written += group_labels(group, pairing)
        written_labels.append(written)
        freed_beats.append(sum(1 for k in range(len(accept)) if last_group_of_beat[k] in write))
        time += 1
        if time > 4096:
            raise AssertionError("mapper stalled")

    underruns = [g for g in write if write[g] + settings.write_to_read > read_edge(g)]
    return accept, write, underruns


def schedule(modulation, pairing, settings):
    """Margin and strobe lag that give the lowest latency without an underrun.

    The latency from the last coded bit grows with lag minus the last beat's
    accept time, since everything after the strobe is fixed.
    """
    best = None
    for margin in range(settings.write_to_read, settings.largest_margin + 1):
        for lag in range(settings.minimum_lag, settings.largest_lag + 1, 4):
            accept, write, underruns = run_mapper(modulation, pairing, lag, margin, settings)
            if underruns:
                continue
            lead = lag - accept[-1]
            if best is None or lead < best["lead"]:
                best = dict(margin=margin, lag=lag, accept=accept, write=write, lead=lead)
            break
    if best is None:
        raise AssertionError(f"{MODULATION_NAMES[modulation]} pairing {pairing}: no lag avoids an underrun")
    return best


# ============================================================================
# Tables
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Derive strobe lag, emission wait and latency.")
    parser.add_argument("--front", type=int, default=7,
                        help="half cycles from strobe to the transform's first input")
    parser.add_argument("--lane", type=int, default=6,
                        help="half cycles from the transform's last input to its first output")
    parser.add_argument("--buffer-write", type=int, default=1,
                        help="half cycles from an output half cycle to the first buffer read that sees it")
    parser.add_argument("--back", type=int, default=4,
                        help="half cycles from buffer read to the port (gearbox, window, port register)")
    parser.add_argument("--mapper", type=int, default=6,
                        help="sym cycles from a beat's quarter edge to the first grid write using it")
    parser.add_argument("--write-to-read", type=int, default=1,
                        help="sym cycles from a grid write to a read that sees it")
    parser.add_argument("--beat-buffer", type=int, default=4,
                        help="beats the mapper holds, including the one being written")
    parser.add_argument("--intake", type=int, default=16,
                        help="sym cycles of grid writes the mapper may hold as labels before it takes a beat")
    parser.add_argument("--ready", type=int, default=5,
                        help="sym cycles from a freed beat slot to the earliest accepting edge (rounded up)")
    parser.add_argument("--minimum-lag", type=int, default=4,
                        help="smallest strobe lag in sym cycles, a multiple of 4")
    parser.add_argument("--largest-lag", type=int, default=256,
                        help="largest strobe lag searched, in sym cycles")
    parser.add_argument("--largest-margin", type=int, default=96,
                        help="largest mapper margin searched, in sym cycles")
    settings = parser.parse_args()

    print("Flinders-OTX timing derivation")
    print()
    print("Settings (half cycles for the chain pipeline, sym cycles for the top)")
    for name, value in vars(settings).items():
        print(f"  {name:<16}{value:>5}")
    print()

    # emission wait
    waits = {}
    print("Table 1. Emission wait after the transform's first output (half cycles)")
    print(f"  {'prefix':>6} {'beats':>6} {'wait':>6} {'binding beat':>13} {'samples':>10}")
    for prefix in PREFIXES:
        wait, binding, beats = emission_wait(prefix)
        waits[prefix] = wait
        samples = beat_samples(prefix, binding)
        print(f"  {prefix:>6} {beats:>6} {wait:>6} {binding:>13} {samples[0]:>5}-{samples[-1]:<4}")
    print()

    # output buffer: a symbol writes over the one before last
    print("Table 2. Output buffer reuse, back-to-back symbols (half cycles)")
    print(f"  {'prefix':>6} {'interval':>9} {'wait+write':>11} {'slack':>6}")
    for prefix in PREFIXES:
        interval = prefix // 8 + FFT_SIZE // 8
        used = waits[prefix] + settings.buffer_write
        if used > interval:
            raise AssertionError(f"P={prefix}: output buffer overwritten before it is sent")
        print(f"  {prefix:>6} {interval:>9} {used:>11} {interval - used:>6}")
    print()

    # strobe lag and mapper margin
    fixed = settings.front + FFT_SIZE // 8 + settings.lane + settings.buffer_write + settings.back
    rows = []
    print("Table 3. Strobe lag, mapper margin and last coded bit, link at full rate")
    print(f"  {'modulation':<10} {'pairing':>7} {'beats':>6} {'lag':>5} {'lag':>8} {'margin':>7}"
          f" {'strobe to':>10} {'strobe to':>10}")
    print(f"  {'':<10} {'':>7} {'':>6} {'sym':>5} {'quarter':>8} {'sym':>7}"
          f" {'last bit':>10} {'last write':>10}")
    for pairing in (0, 1):
        for modulation in range(3):
            best = schedule(modulation, pairing, settings)
            rows.append((modulation, pairing, best))
            last_bit = best["accept"][-1] - best["lag"]
            last_write = best["write"][LAST_DATA_GROUP] - best["lag"]
            print(f"  {MODULATION_NAMES[modulation]:<10} {pairing:>7} {len(best['accept']):>6}"
                  f" {best['lag']:>5} {best['lag'] // 4:>8} {best['margin']:>7}"
                  f" {last_bit / 2:>10.1f} {last_write / 2:>10.1f}")
    print()
    print("  strobe to last bit and to last write in half cycles")
    print()

    # latency
    worst = 0
    print("Table 4. Latency from the last coded bit to the first prefix beat (half cycles)")
    header = "".join(f" {'P=' + str(p):>6}" for p in PREFIXES)
    print(f"  {'modulation':<10} {'pairing':>7}{header} {'worst':>6} {'limit':>6}")
    for modulation, pairing, best in rows:
        figures = []
        for prefix in PREFIXES:
            first_beat = best["lag"] + 2 * (fixed + waits[prefix])
            figures.append((first_beat - best["accept"][-1]) // 2)
        worst = max(worst, max(figures))
        cells = "".join(f" {f:>6}" for f in figures)
        print(f"  {MODULATION_NAMES[modulation]:<10} {pairing:>7}{cells} {max(figures):>6} {LATENCY_LIMIT_HALF:>6}")
    print()
    print(f"  strobe to first prefix beat = {settings.front} + 64 + {settings.lane} + wait"
          f" + {settings.buffer_write} + {settings.back} half cycles")
    print()

    # back to back: the beat buffer is empty before the next symbol's first beat
    shortest = 2 * (PREFIXES[0] // 8 + FFT_SIZE // 8)
    print(f"Table 5. Mapper done before the next symbol, strobes {shortest} sym cycles apart (sym cycles)")
    print(f"  {'modulation':<10} {'pairing':>7} {'last write':>11} {'next first beat':>16} {'slack':>6}")
    for modulation, pairing, best in rows:
        busy = best["write"][LAST_DATA_GROUP] + settings.ready
        if busy > shortest:
            raise AssertionError(f"{MODULATION_NAMES[modulation]} pairing {pairing}: next symbol waits for the mapper")
        print(f"  {MODULATION_NAMES[modulation]:<10} {pairing:>7} {best['write'][LAST_DATA_GROUP]:>11}"
              f" {shortest:>16} {shortest - busy:>6}")
    print()

    verdict = "PASS" if worst <= LATENCY_LIMIT_HALF else "FAIL"
    print(f"TIMING {verdict}: worst latency {worst} half cycles, limit {LATENCY_LIMIT_HALF}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
