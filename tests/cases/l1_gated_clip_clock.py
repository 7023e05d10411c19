#!/usr/bin/env python3
# Clip register on a gated leaf

import argparse
import os
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), unescape(name)) is not None


def read_components(lines):
    components = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+)(?:.*\( (-?\d+) (-?\d+) \))?", line)
            if match:
                place = (int(match[3]), int(match[4])) if match[3] else None
                components[match[1]] = (match[2], place)
    return components


def net_statements(lines):
    """Yields (first, last) line indices of each net in the NETS section."""
    inside = False
    first = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            return
        elif inside:
            if first is None and re.match(r"\s*- ", line):
                first = index
            if first is not None and line.rstrip().endswith(";"):
                yield first, index
                first = None


def pin_pattern(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + pin + r"\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Clock one new flip-flop from a clock gate of the tap array.")
    parser.add_argument("def_file")
    parser.add_argument("--flop", default="*clip_event*", help="instance name of the flip-flop to move, * as wildcard")
    parser.add_argument("--gate", default="u_correlator.*.u_accumulator_gate.*", help="instance name of the clock gate, * as wildcard")
    parser.add_argument("--output", help="DEF to write; the input is rewritten when left out")
    args = parser.parse_args()

    # Read the layout
    with open(args.def_file) as handle:
        lines = handle.readlines()
    components = read_components(lines)
    print(f"l1_gated_clip_clock: {len(components)} instances in {args.def_file}", flush=True)

    # Choose the flip-flop and the nearest gate
    flops = sorted(name for name, (master, _) in components.items()
                   if matches(name, args.flop) and re.search(r"__s?df", master))
    gates = [name for name, (master, _) in components.items()
             if matches(name, args.gate) and "__sdlclkp_" in master]
    if not flops or not gates:
        print(f"l1_gated_clip_clock: found {len(flops)} flip-flops like {args.flop} and {len(gates)} clock gates like {args.gate}",
              file=sys.stderr)
        return 1
    flop = flops[0]
    flop_place = components[flop][1] or (0, 0)

    def distance(gate):
        place = components[gate][1] or (0, 0)
        return abs(place[0] - flop_place[0]) + abs(place[1] - flop_place[1])

    gate = min(sorted(gates), key=distance)
    print(f"l1_gated_clip_clock: moving {unescape(flop)} ({components[flop][0]}) to the output of {unescape(gate)}", flush=True)

    # Find both nets
    clock_pin = pin_pattern(flop, "CLK")
    gate_pin = pin_pattern(gate, "GCLK")
    leaf = None
    gated = None
    for first, last in net_statements(lines):
        text = "".join(lines[first:last + 1])
        if clock_pin.search(text):
            leaf = (first, last)
        if gate_pin.search(text):
            gated = (first, last)
    if leaf is None or gated is None:
        print(f"l1_gated_clip_clock: no net on {'the flip-flop clock' if leaf is None else 'the gate output'}", file=sys.stderr)
        return 1
    if leaf == gated:
        print("l1_gated_clip_clock: the flip-flop is already on the gate output", file=sys.stderr)
        return 1

    # Move the clock pin
    leaf_name = lines[leaf[0]].split()[1]
    gated_name = lines[gated[0]].split()[1]
    for index in range(leaf[0], leaf[1] + 1):
        lines[index] = clock_pin.sub("", lines[index], count=1)
    for index in range(gated[0], gated[1] + 1):
        if gate_pin.search(lines[index]):
            lines[index] = gate_pin.sub(lambda match: f"{match[0]} ( {flop} CLK )", lines[index], count=1)
            break
    print(f"l1_gated_clip_clock: CLK moved from net {unescape(leaf_name)} to net {unescape(gated_name)}", flush=True)

    # Write the layout
    output = args.output or args.def_file
    with open(output + ".new", "w") as handle:
        handle.writelines(lines)
    os.replace(output + ".new", output)
    print(f"l1_gated_clip_clock: wrote {output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
