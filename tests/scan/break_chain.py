#!/usr/bin/env python3
# ============================================================================
# break_chain.py    Netlist copy with one scan stage bypassed
# ============================================================================

# The scan input of one flop is moved to the net that feeds the flop before
# it, so that chain is one stage shorter than its record says.
# Usage: break_chain.py NETLIST RECORD PORT POSITION OUTPUT

import re
import sys


def chain_flops(record, port):
    flops = []
    current = None
    with open(record) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) ", line)
            if header:
                current = int(header.group(1))
            elif current == port and line.strip():
                flops.append(line.strip().replace("\\", ""))
    return flops


def instance_span(text, name):
    escaped = re.escape("\\" + name) + r"\s+\("
    found = re.search(r"^\s*SDFH\w+\s+" + escaped, text, re.MULTILINE)
    if not found:
        sys.exit(f"break_chain: no scan flop {name}")
    end = text.index(");", found.start())
    return found.start(), end


def main():
    netlist, record, port, position, output = sys.argv[1:6]
    flops = chain_flops(record, int(port))
    position = int(position)
    if position + 1 >= len(flops):
        sys.exit(f"break_chain: chain {port} has {len(flops)} flops")

    with open(netlist) as handle:
        text = handle.read()

    start, end = instance_span(text, flops[position])
    feed = re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)
    start, end = instance_span(text, flops[position + 1])
    block = text[start:end]
    broken = re.sub(r"\.SI\([^)]*\)", f".SI({feed})", block, count=1)
    if broken == block:
        sys.exit("break_chain: nothing changed")

    with open(output, "w") as handle:
        handle.write(text[:start] + broken + text[end:])
    print(f"{output}: {flops[position]} bypassed on scan port {port}, "
          f"{flops[position + 1]} now takes {feed}")


if __name__ == "__main__":
    main()
