#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py    Standalone hand-off SDC from the sign-off SDC
# ============================================================================

"""Writes a level's hand-off SDC for one mode.

Usage: handoff_sdc.py SIGNOFF_SDC REFERENCES OUT
       handoff_sdc.py --scan-enable SIGNOFF_SDC

The sign-off SDC takes its port references from the sign-off arrival
script. The hand-off copy names the reference register instead, as measured
on the final layout by scripts/handoff_reference.tcl (REFERENCES), and keeps
every other line, comments and exceptions included, except the shift mode's
constant on scan_en, which moves to the scan flops (scan_enable_lines).

With --scan-enable, the lines that replace that constant in SIGNOFF_SDC are
printed, for the reference session to apply in shift mode.
"""

import csv
import os
import re
import sys
import textwrap

RULE = "# " + "=" * 76
BANNER_TITLE = re.compile(r"^# (\S+\.sdc)\s+(.*)$")
ARRIVAL_SOURCE = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
SCAN_PERIOD = re.compile(r"^create_clock -name scan -period (\S+) ")
REFERENCE = re.compile(r"^(\s*)set outside \[(?:at_mean_arrival|otx_port_reference) (\w+)\]\s*$")
REFERENCE_NOTE = (
    "Each budget counts from the clock's arrival at one reference register, "
    "the one nearest the mean arrival of the clock's registers at every "
    "corner of the final layout, as the sign-off measures it. Memories, "
    "dividers and clock gates are not counted. Arrivals are given at the "
    "{corners} corners."
)
ARRIVAL_WORDS = ("at_mean_arrival", "mean_clock_arrival", "otx_port_reference", "sdc.tcl")


def read_references(path):
    references = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            entry = references.setdefault(row["clock"], {"pin": row["pin"], "corners": []})
            if entry["pin"] != row["pin"]:
                sys.exit(f"{path}: clock {row['clock']} has two reference pins")
            entry["corners"].append((row["corner"], float(row["mean_ps"]), float(row["pin_ps"])))
    return references


def reference_lines(indent, clock, entry):
    means = " / ".join(f"{mean:.1f}" for _, mean, _ in entry["corners"])
    offset = max(abs(pin - mean) for _, mean, pin in entry["corners"])
    return [
        f"{indent}# mean {clock} arrival {means} ps, this register within {offset:.1f} ps",
        f"{indent}set outside [list -clock {clock} -reference_pin [get_pins {{{entry['pin']}}}]]",
    ]


def drop_fallback(lines):
    """Removes the otx_port_reference fallback and the paragraph above it."""
    kept = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("if {[info commands otx_port_reference]"):
            while kept and kept[-1].startswith("#"):
                kept.pop()
            while not lines[index].startswith("}"):
                index += 1
            index += 1
            if index < len(lines) and not lines[index].strip() and kept and not kept[-1].strip():
                index += 1
            continue
        kept.append(line)
        index += 1
    return kept


def scan_enable_lines(name, lines_in):
    """The shift-mode constant on the scan flops' SE pins, not on scan_en.

    The bound on what is left of scan_en is the scan clock's period, as the
    sign-off SDC's lines (lines_in) create it."""
    periods = [found.group(1) for found in map(SCAN_PERIOD.match, lines_in) if found]
    if len(periods) != 1:
        sys.exit(f"{name}: {len(periods)} scan clocks where one was expected")
    lines = [
        "# The clock gates take scan_en on their test enable, and a timer passes",
        "# no clock through a gate whose test enable is held at 1. The constant",
        "# therefore goes on the scan flops' SE pins, so that the gates pass the",
        "# scan clock and their registers are timed.",
        'set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]',
    ]
    if name.startswith("flinders_otx"):
        lines.append("set_case_analysis 1 [get_pins u_chain*/scan_en]")
    lines += [
        "# scan_en is held at 1 through shift and changes only between shift and",
        "# capture, while the tester holds the scan clock. What is left of it",
        "# here, its path to the clock gates' test enables, is a constant during",
        "# shift; the bound of one scan period keeps that path timed.",
        f"set_max_delay {periods[0]} -from [get_ports scan_en]",
    ]
    return lines


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--scan-enable":
        with open(sys.argv[2]) as handle:
            print("\n".join(scan_enable_lines(os.path.basename(sys.argv[2]), handle.read().splitlines())))
        return
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, reference_path, out = sys.argv[1:]
    references = read_references(reference_path)
    with open(source) as handle:
        lines = handle.read().splitlines()

    match = BANNER_TITLE.match(lines[1]) if len(lines) > 1 and lines[0] == RULE else None
    if not match:
        sys.exit(f"{source}: no banner")
    name = os.path.basename(out)
    body = drop_fallback(lines[3:])

    result = [
        RULE,
        f"# {name}    {match.group(2)}, for hand-off",
        RULE,
    ]
    result += ["# " + line for line in textwrap.wrap(
        f"Generated by scripts/handoff_sdc.py from {source} and the reference "
        "registers of the final layout (make handoff-sdc). Edit the source and "
        "generate again after each layout.", 76)]
    used = set()
    explain = False
    first = next(iter(references.values()))["corners"]
    corners = ", ".join(corner for corner, _, _ in first[:-1]) + " and " + first[-1][0]
    for line in body:
        if ARRIVAL_SOURCE.match(line):
            continue
        found = REFERENCE.match(line)
        if found:
            indent, clock = found.groups()
            if clock not in references:
                sys.exit(f"{reference_path}: no reference register for {clock}")
            result.extend(reference_lines(indent, clock, references[clock]))
            used.add(clock)
            continue
        if line.strip() == "set_case_analysis 1 [get_ports scan_en]":
            result.extend(scan_enable_lines(name, lines))
            continue
        if line.startswith("# Port budgets, from the mean clock arrival"):
            line = "# Port budgets, from the reference registers"
            explain = True
        elif explain and line.startswith("# ---"):
            result.append(line)
            result += ["# " + text for text in textwrap.wrap(REFERENCE_NOTE.format(corners=corners), 76)]
            explain = False
            continue
        result.append(line)

    text = "\n".join(result) + "\n"
    for word in ARRIVAL_WORDS:
        if word in text.replace(os.path.basename(source), ""):
            sys.exit(f"{source}: '{word}' is left in the hand-off copy")
    unused = set(references) - used
    if unused:
        sys.exit(f"{reference_path}: {', '.join(sorted(unused))} measured but never used")
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
