#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py    Expected scan chain lengths per scan port
# ============================================================================

# One hex length a line, from scan port 0 upwards, for the shift testbench.
# A hardened block passes its ports through, so block b's port i is the
# level's port K * b + i. With --netlist, every scan flop must stand on a chain.

import argparse
import re
import sys


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_record(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) clock \{(.*)\} length (\d+)", line)
            if header:
                current = int(header.group(1))
                if current in chains:
                    fail(f"port {current} twice in {path}")
                chains[current] = {"length": int(header.group(3)),
                                   "flops": []}
            elif line.strip() and current is not None:
                # the record escapes hierarchy and brackets, the netlist
                # marks escaped names with a leading backslash
                chains[current]["flops"].append(line.strip().replace("\\", ""))
    for port, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"port {port} of {path} lists {len(chain['flops'])} flops, "
                     f"length {chain['length']}")
    return chains


def scan_flops(path):
    pattern = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\(")
    names = []
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                names.append(found.group(1).replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", type=int, required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--block-record")
    parser.add_argument("--block-ports", type=int, default=0)
    parser.add_argument("--blocks", type=int, default=0)
    parser.add_argument("--own-chains", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    lengths = [0] * arguments.ports
    own = read_record(arguments.record)
    if len(own) != arguments.own_chains:
        fail(f"{len(own)} chains in {arguments.record}, "
                 f"{arguments.own_chains} expected")
    for port, chain in own.items():
        lengths[port] = chain["length"]

    if arguments.block_record:
        block = read_record(arguments.block_record)
        if len(block) != arguments.block_ports:
            fail(f"{len(block)} chains in {arguments.block_record}, "
                     f"{arguments.block_ports} expected")
        for index in range(arguments.blocks):
            for port, chain in block.items():
                top_port = arguments.block_ports * index + port
                if lengths[top_port]:
                    fail(f"port {top_port} used twice")
                lengths[top_port] = chain["length"]

    unused = [port for port, length in enumerate(lengths) if length == 0]
    if unused:
        fail(f"no chain on ports {unused}")

    # every scan flop of the netlist on exactly one chain
    if arguments.netlist:
        listed = [name for chain in own.values() for name in chain["flops"]]
        placed = scan_flops(arguments.netlist)
        missing = set(placed) - set(listed)
        extra = set(listed) - set(placed)
        if len(set(listed)) != len(listed) or missing or extra:
            fail(f"{len(placed)} scan flops in {arguments.netlist}, "
                     f"{len(listed)} on chains, {len(missing)} missing, {len(extra)} unknown, "
                     f"{len(listed) - len(set(listed))} repeated")
        print(f"{arguments.netlist}: {len(placed)} scan flops, all on the record's chains")

    with open(arguments.output, "w") as handle:
        for length in lengths:
            handle.write(f"{length:x}\n")
    print(f"{arguments.output}: {arguments.ports} ports, longest chain {max(lengths)}")


if __name__ == "__main__":
    main()
