#!/usr/bin/env python3
# Planted netlist faults

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), match.group(2), match.group(3)
            pins = {pin: net for pin, net in CONNECTION.findall(body)}
            self.instances[name] = (master, pins, match.span(3))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def next_stage(self, net, inverted=False):
        """Give the scan flops and lockup latches that a net feeds through repeaters."""
        found = []
        for name, pin in self.loads[net]:
            master, pins, _ = self.instances[name]
            if pin == "SCD" or (pin == "D" and "GATE_N" in pins):
                found.append((name, inverted))
            elif pin == "A" and REPEATER.match(master) and "X" in pins:
                found += self.next_stage(pins["X"], inverted)
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                found += self.next_stage(pins["Y"], not inverted)
        return found

    def chain(self, port_net):
        order = []
        net = port_net
        while True:
            following = self.next_stage(net)
            if not following:
                return order
            if len(following) != 1:
                raise RuntimeError(f"{net} feeds {len(following)} scan inputs")
            name, inverted = following[0]
            if inverted:
                raise RuntimeError(f"{net} reaches {name} inverted")
            order.append(name)
            net = self.instances[name][1]["Q"]

    def reconnect(self, edits):
        """Apply (instance, pin, net) edits and give the new text."""
        spans = []
        for name, pin, net in edits:
            _, pins, (start, end) = self.instances[name]
            body = self.text[start:end]
            old = re.compile(rf"\.{pin}\(\s*{re.escape(pins[pin])}\s*\)")
            if len(old.findall(body)) != 1:
                raise RuntimeError(f"{name} has no single {pin} connection")
            spans.append((start, end, old.sub(lambda _: f".{pin}({net} )", body)))
        text = self.text
        for start, end, body in sorted(spans, reverse=True):
            text = text[:start] + body + text[end:]
        return text


def break_chain(netlist, args):
    stages = netlist.chain(f"scan_in[{args.chain}]")
    flops = [name for name in stages if "SCD" in netlist.instances[name][1]]
    print(f"netlist_faults: chain {args.chain} holds {len(flops)} flops and {len(stages) - len(flops)} lockup latches")
    if args.second >= len(flops):
        raise RuntimeError(f"chain {args.chain} is shorter than {args.second + 1} flops")

    # Swap the shift inputs of two flops of one chain
    # The flops between them then form a loop, and the chain loses them.
    first = flops[args.first]
    second = flops[args.second]
    first_input = netlist.instances[first][1]["SCD"]
    second_input = netlist.instances[second][1]["SCD"]
    print(f"netlist_faults: swapping SCD of {first} (flop {args.first + 1}) and {second} (flop {args.second + 1})")
    print(f"netlist_faults: chain {args.chain} should measure {len(flops) - (args.second - args.first)}")
    return netlist.reconnect([(first, "SCD", second_input), (second, "SCD", first_input)])


def tie_reset(netlist, args):
    net = args.output
    while True:
        if net not in netlist.driver:
            raise RuntimeError(f"{net} has no driver in the netlist")
        name, _ = netlist.driver[net]
        master, pins, _ = netlist.instances[name]
        if REPEATER.match(master):
            net = pins["A"]
            continue
        break
    reset_pin = next((pin for pin in ("RESET_B", "SET_B") if pin in pins), None)
    if reset_pin is None:
        raise RuntimeError(f"{args.output} is driven by {name} ({master}), which has no reset")

    # Tie the reset pin of the output's flop inactive
    print(f"netlist_faults: {args.output} comes from {name} ({master}), {reset_pin} on {pins[reset_pin]}")
    print(f"netlist_faults: tying {reset_pin} of {name} high")
    return netlist.reconnect([(name, reset_pin, "1'b1")])


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one planted fault.")
    faults = parser.add_subparsers(dest="fault", required=True)
    chain = faults.add_parser("scan-break", help="swap the shift inputs of two flops of one chain")
    chain.add_argument("--chain", type=int, default=3)
    chain.add_argument("--first", type=int, default=500, help="position of the first flop, from 0")
    chain.add_argument("--second", type=int, default=600, help="position of the second flop, from 0")
    reset = faults.add_parser("reset-tie", help="tie off the reset of the flop behind an output")
    reset.add_argument("--output", default="res_valid")
    for sub in (chain, reset):
        sub.add_argument("netlist")
        sub.add_argument("copy")
    args = parser.parse_args()

    print(f"netlist_faults: reading {args.netlist}", flush=True)
    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())
    try:
        text = break_chain(netlist, args) if args.fault == "scan-break" else tie_reset(netlist, args)
    except RuntimeError as problem:
        print(f"netlist_faults: can't plant the fault, {problem}", file=sys.stderr)
        return 1
    with open(args.copy, "w") as handle:
        handle.write(text)
    print(f"netlist_faults: wrote {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
