#!/usr/bin/env python3
"""Copy a stitched netlist with the SI connections of two chain members swapped."""
import re
import sys


def chain_members(path):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = []
            elif current is not None:
                chains[current].append(fields[0].replace("\\", ""))
    return chains


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: scan_break.py NETLIST CHAINS CHAIN_A CHAIN_B OUTPUT")
    netlist, chain_list, first_chain, second_chain, output = sys.argv[1:]
    chains = chain_members(chain_list)

    # Middle flop of each chain
    victims = []
    for chain in (int(first_chain), int(second_chain)):
        members = [name for name in chains[chain] if name != "scan_lockup"]
        victims.append(members[len(members) // 2])

    with open(netlist) as source:
        lines = source.readlines()

    # SI pin of each victim
    # An instance statement runs from its name to the closing parenthesis, one pin per line.
    pins = {}
    for index, line in enumerate(lines):
        match = re.match(r"^ \S+ \\?(\S+) +\(", line)
        if not match or match.group(1) not in victims:
            continue
        for offset in range(index, index + 16):
            pin = re.search(r"\.SI\(([^()]*)\)", lines[offset])
            if pin:
                pins[match.group(1)] = (offset, pin)
                break
            if lines[offset].rstrip().endswith(");"):
                break
    if len(pins) != 2:
        sys.exit(f"SI pins not found for {victims}")

    (first_line, first_pin), (second_line, second_pin) = (pins[name] for name in victims)
    first_net = first_pin.group(1)
    second_net = second_pin.group(1)
    lines[first_line] = lines[first_line].replace(f".SI({first_net})", f".SI({second_net})")
    lines[second_line] = lines[second_line].replace(f".SI({second_net})", f".SI({first_net})")

    with open(output, "w") as target:
        target.writelines(lines)
    print(f"swapped SI of {victims[0]} ({first_net}) and {victims[1]} ({second_net})")


if __name__ == "__main__":
    main()
