#!/usr/bin/env python3
# Merge clock gate clones back into their gates for an equivalence run
#
# The clock tree stage splits each integrated clock gate into clones, one
# for each cluster of its registers, all sharing the gate's enable and
# test enable. A clone is a latch of its own, which an equivalence checker
# that pairs registers by name finds no partner for in the RTL. This
# script writes a copy of a gate-level netlist in which each clone's
# output net is joined to its gate's output net and the clone removed, so
# that the checker compares one gate for each RTL clock gate, as the
# netlist would be without the clones.
#
# The merge is refused, and the script fails, unless each clone is a clock
# gate like its gate and its enable (GATE) and test enable (SCE) come from
# the same source as the gate's: the same net, or nets that buffers drive
# from the same net. Its clock input must likewise come from its gate's
# clock through clock buffers alone, since the merge puts its registers on
# the gate's clock. A clone on another enable, test enable or clock is thus
# caught here rather than merged away.

import argparse
import re
import sys

CLONE = re.compile(r"^(?P<base>.+)_clone\d+$")
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INSTANCE = re.compile(r"^[ \t]*(?P<cell>[A-Za-z_][\w$]*)[ \t]+(?P<name>\\\S+|[A-Za-z_][\w$\[\].]*)[ \t]*\((?P<pins>.*?)\);[ \t]*\n",
                      re.S | re.M)
PIN = re.compile(r"\.(?P<pin>\w+)\(\s*(?P<net>[^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N", "HI", "LO"}


def say(text):
    print(f"merge_gate_clones: {text}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read(text):
    """Gives each instance as (cell, pins, span) and each net's driving instance."""
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        if match["cell"] in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin["pin"]: pin["net"] for pin in PIN.finditer(match["pins"])}
        name = plain(match["name"])
        instances[name] = (match["cell"], pins, match.span())
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name
    return instances, drivers


def source(net, instances, drivers):
    """Follows a net back through buffers to the net that the first non-buffer drives."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell, pins, _ = instances[drivers[net]]
        if not BUFFER_CELL.match(cell) or "A" not in pins:
            break
        net = pins["A"]
    return net


def main():
    parser = argparse.ArgumentParser(description="Merge clock gate clones into their gates in a copy of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances, drivers = read(text)
    gates = {name for name, (cell, _, _) in instances.items() if GATE_CELL.match(cell)}
    clones = sorted(name for name in gates if CLONE.match(name))
    if not gates:
        say(f"FAIL no clock gate found in {args.netlist}")
        return 1
    say(f"{len(gates)} clock gates, {len(clones)} of them clones")

    refused = []
    joins = {}
    spans = []
    for clone in clones:
        base = CLONE.match(clone)["base"]
        if base not in gates:
            refused.append(f"{clone}: no gate {base}")
            continue
        clone_pins = instances[clone][1]
        base_pins = instances[base][1]
        for pin in ("GATE", "SCE", "CLK"):
            ours = source(clone_pins.get(pin, ""), instances, drivers)
            theirs = source(base_pins.get(pin, ""), instances, drivers)
            if not ours or ours != theirs:
                refused.append(f"{clone}: {pin} from {ours or 'nothing'}, its gate's from {theirs or 'nothing'}")
        if "GCLK" not in clone_pins or "GCLK" not in base_pins:
            refused.append(f"{clone}: no GCLK connection on the clone or its gate")
            continue
        joins[clone_pins["GCLK"]] = base_pins["GCLK"]
        spans.append(instances[clone][2])
    if refused:
        for line in refused[:10]:
            say(f"refused {line}")
        say(f"FAIL {len(refused)} clones cannot be merged into their gates")
        return 1

    # Remove the clones, then join their output nets to their gates'
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    joined = 0

    def join(match):
        nonlocal joined
        net = match["net"]
        if net in joins:
            joined += 1
            target = joins[net]
            # An escaped name ends at white space
            return f".{match['pin']}({target} )" if target.startswith("\\") else f".{match['pin']}({target})"
        return match[0]

    text = PIN.sub(join, text)
    for net in joins:
        text = re.sub(r"^[ \t]*wire[ \t]+" + re.escape(net) + r"[ \t]*;[ \t]*\n", "", text, flags=re.M)
    left = [net for net in joins if re.search(r"\(\s*" + re.escape(net) + r"\s*\)", text)]
    if left:
        say(f"FAIL clone output nets still connected: {left[:3]}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    say(f"PASS merged {len(clones)} clones into their gates, {joined} clock pins moved to the gates' outputs, "
        f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
