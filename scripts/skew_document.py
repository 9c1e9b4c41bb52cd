#!/usr/bin/env python3
# ============================================================================
# skew_document.py    Fill the skew report's tables from a run
# ============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

GROUP_NAMES = {
    "top_sym_half": "sym-half",
    "top_sym_quarter": "sym-quarter",
    "top_half_quarter": "half-quarter",
    "strobe_quarter_sym": "strobe request",
    "chain_sym_half": "sym-half in a chain",
    "top_half_chain": "tone and cfg ports",
    "chain_half_top": "tx buses",
    "top_sym_chain": "sync, strobe, rst_sync",
}


def read_run(path):
    run = {"domain": [], "memory_domain": [], "memory": [], "group": [], "input": [], "build": None,
           "end": None}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("build", "end"):
            run[kind] = fields[1:]
        elif kind in run:
            run[kind].append(fields[1:])
    if run["build"] is None or run["end"] is None:
        sys.exit(f"FAIL skew_document: {path} is not a finished run")
    if len(run["end"]) != 4 or not run["memory_domain"]:
        sys.exit(f"FAIL skew_document: {path} has no memory figures, so make skew-report must be run again")
    return run


def chain_of(name):
    match = re.search(r"chain(\d)", name)
    return match.group(1) if match else "-"


def merged(name):
    return re.sub(r"chain\d", "chain", name)


def label(domain):
    return merged(domain).replace("_", " ")


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def worst(entries, key):
    ordered = {}
    for entry in entries:
        current = ordered.get(entry["merged"])
        if current is None or key(entry) > key(current):
            ordered[entry["merged"]] = entry
    return list(ordered.values())


def domain_rows(run):
    with_memories = {}
    for name, pins, early, late, skew, register_skew, insert_limit, skew_limit, insert_over, skew_over in run["memory_domain"]:
        with_memories[name] = (float(skew), int(insert_over), int(skew_over))
    entries = []
    for name, clock, region, kind, count, early, late, skew, insert_limit, skew_limit, insert_ok, skew_ok in run["domain"]:
        if name not in with_memories:
            sys.exit(f"FAIL skew_document: domain {name} has no figures with its memories")
        entries.append({"merged": merged(name), "name": name, "count": count, "early": float(early),
                        "late": float(late), "skew": float(skew), "insert_limit": insert_limit,
                        "skew_limit": skew_limit, "insert_ok": insert_ok, "skew_ok": skew_ok,
                        "with_memories": with_memories[name]})
    rows = []
    for entry in worst(entries, lambda e: e["skew"]):
        same = [e for e in entries if e["merged"] == entry["merged"]]
        early = min(e["early"] for e in same)
        late = max(e["late"] for e in same)
        status = "met" if all(e["insert_ok"] == "met" and e["skew_ok"] == "met" for e in same) else "over"
        memory_skew = max(e["with_memories"][0] for e in same)
        insert_over = sum(e["with_memories"][1] for e in same)
        skew_over = sum(e["with_memories"][2] for e in same)
        memory_status = ", ".join(f"{count} over {limit}" for count, limit in
                                  ((insert_over, "insertion"), (skew_over, "skew")) if count) or "met"
        rows.append([label(entry["name"]), chain_of(entry["name"]), entry["count"], f"{early:.1f}",
                     f"{late:.1f}", f"{entry['skew']:.1f}", f"{memory_skew:.1f}", entry["insert_limit"],
                     entry["skew_limit"], status, memory_status])
    return rows


def memory_rows(run):
    grouped = {}
    for name, pin, value, limit, insertion, skew in run["memory"]:
        entry = grouped.setdefault(merged(name), {"name": name, "values": [], "limit": limit, "over": 0,
                                                  "skew_over": 0})
        entry["values"].append(float(value))
        entry["over"] += insertion == "over"
        entry["skew_over"] += skew == "over"
    rows = []
    for key, entry in grouped.items():
        status = f"{entry['over']} over" if entry["over"] else "met"
        rows.append([label(entry["name"]), len(entry["values"]), f"{min(entry['values']):.1f}",
                     f"{max(entry['values']):.1f}", entry["limit"], status,
                     f"{entry['skew_over']} over" if entry["skew_over"] else "met"])
    return rows


def group_rows(run):
    entries = []
    for (name, launch, capture, ends, pairs, memory, capture_late, launch_late, skew, window, limit, status,
         memory_skew, memory_over) in run["group"]:
        if pairs == "0":
            continue
        entries.append({"merged": merged(name) + merged(launch), "group": merged(name), "name": name,
                        "launch": launch, "capture": capture, "pairs": pairs, "memory": memory,
                        "capture_late": capture_late, "launch_late": launch_late, "skew": skew,
                        "window": window, "limit": limit, "status": status, "memory_skew": float(memory_skew),
                        "memory_over": int(memory_over)})
    rows = []
    for entry in worst(entries, lambda e: -1.0 if e["skew"] == "-" else float(e["skew"])):
        same = [e for e in entries if e["merged"] == entry["merged"]]
        statuses = {e["status"] for e in same}
        status = "no register pairs" if statuses == {"-"} else "over" if "over" in statuses else "met"
        memory_skew = max(e["memory_skew"] for e in same)
        memory_over = sum(e["memory_over"] for e in same)
        memory_status = f"{memory_over} pairs over" if memory_over else "met"
        rows.append([GROUP_NAMES.get(entry["group"], entry["group"]), label(entry["launch"]),
                     label(entry["capture"]), chain_of(entry["name"]), entry["pairs"], entry["memory"],
                     entry["capture_late"], entry["launch_late"], entry["skew"], f"{memory_skew:.1f}",
                     entry["window"], entry["limit"], status, memory_status])
    return rows


def untimed(run):
    names = []
    for name, launch, capture, ends, pairs, *rest in run["group"]:
        text = f"{label(launch)} to {label(capture)}"
        if pairs == "0" and text not in names:
            names.append(text)
    return names


# The level folder of an input under the build. The timer names an input as
# it was given: absolute where the build was, relative to the folder that
# holds the build where the build was the project's own build/.
def level_folder(path, build):
    path = Path(path)
    if not path.is_absolute():
        path = Path(build).parent / path
    return path.relative_to(build).parts[0]


def section(corner, run, note):
    build, commit, when = run["build"]
    _, failures, elapsed, flags = run["end"]
    inputs = ", ".join(f"{level_folder(path, build)} {Path(path).name} {digest[:12]}"
                       for path, digest in run["input"])
    source = f" ({note})" if note else ""
    verdict = "every register figure within its limit" if failures == "0" else f"{failures} register figures over their limits"
    verdict += f", and {flags} figures with memories over" if flags != "0" else ", memory clock pins included"
    made = (f"Made by ``scripts/skew_report.tcl`` through ``make skew-report``, from the build in "
            f"``{build}``{source}, on {when} at script commit {commit}. The session took {elapsed} s "
            f"and found {verdict}. Inputs by SHA-256 prefix: {inputs}.")
    lines = textwrap.wrap(made, 79, break_long_words=False, break_on_hyphens=False) + [
        "",
        "The domains at the " + corner + " corner are listed in the table below.",
        "",
    ]
    lines += table(["Domain", "Chain", "Registers", "Earliest", "Latest", "Skew", "With memories",
                    "Insertion limit", "Skew limit", "Status", "Memory status"], domain_rows(run))
    lines += ["", "The memory clock pins at the " + corner + " corner are listed in the table below.", ""]
    lines += table(["Domain", "Pins", "Earliest", "Latest", "Insertion limit", "Status", "Skew status"],
                   memory_rows(run))
    lines += ["", "The cross-ratio groups at the " + corner + " corner are listed in the table below.", ""]
    lines += table(["Group", "Launch", "Capture", "Chain", "Pairs", "Memory", "Capture later",
                    "Launch later", "Skew", "With memories", "Window", "Limit", "Status", "Memory status"],
                   group_rows(run))
    missing = untimed(run)
    if missing:
        lines += ["", "No timed register pairs were found from " + " or from ".join(missing) + "."]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "TSV"))
    options = parser.parse_args()

    document = Path(options.doc)
    text = document.read_text()
    for corner, path in options.corner:
        begin = f".. begin generated {corner} tables\n"
        end = f".. end generated {corner} tables\n"
        if text.count(begin) != 1 or text.count(end) != 1:
            sys.exit(f"FAIL skew_document: {document} lacks the {corner} markers")
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        body = "\n".join(section(corner, read_run(path), options.note))
        text = head + begin + "\n" + body + "\n\n" + end + tail
    document.write_text(text)
    print(f"PASS skew_document: {document} filled for {', '.join(c for c, _ in options.corner)}")


if __name__ == "__main__":
    main()
