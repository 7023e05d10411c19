#!/usr/bin/env python3
# Clock gate clone faults

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_faults import Netlist  # noqa: E402

CLONE = re.compile(r"_clone\d+$")


def say(text):
    print(f"l2_clone_faults: {text}", flush=True)


def refuse(text):
    print(f"l2_clone_faults: {text}", file=sys.stderr, flush=True)
    return 1


def unescape(name):
    return name.replace("\\", "")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unescape(name))]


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


def read_nets(lines):
    """Gives each net's (first, last) line indices and the net on each (instance, pin)."""
    spans = {}
    pin_net = {}
    inside = False
    first = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            if first is None and re.match(r"\s*- ", line):
                first = index
                name = line.split()[1]
            if first is not None:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    pin_net[(instance, pin)] = name
                if line.rstrip().endswith(";"):
                    spans[name] = (first, index)
                    first = None
    return spans, pin_net


def pin_pattern(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + pin + r"\s*\)")


class Layout:
    def __init__(self, def_path):
        self.def_path = def_path
        self.netlist_path = os.path.splitext(def_path)[0] + ".v"
        with open(def_path) as handle:
            self.lines = handle.readlines()
        self.components = read_components(self.lines)
        self.spans, self.pin_net = read_nets(self.lines)
        with open(self.netlist_path) as handle:
            self.netlist = Netlist(handle.read())
        self.edits = []
        say(f"{len(self.components)} instances and {len(self.spans)} nets in {def_path}, "
            f"{len(self.netlist.instances)} instances in {self.netlist_path}")

    def gates(self):
        return sorted((name for name, (master, _) in self.components.items() if "dlclkp" in master), key=natural)

    def distance(self, first, second):
        first_place = self.components[first][1] or (0, 0)
        second_place = self.components[second][1] or (0, 0)
        return abs(first_place[0] - second_place[0]) + abs(first_place[1] - second_place[1])

    def net_of(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        if net is None:
            raise RuntimeError(f"{unescape(instance)}/{pin} is on no net of the DEF")
        return net

    def netlist_instance(self, instance):
        for name in ("\\" + unescape(instance), unescape(instance)):
            if name in self.netlist.instances:
                return name
        raise RuntimeError(f"no instance {unescape(instance)} in {self.netlist_path}")

    def netlist_net(self, instance, pin):
        """Gives the netlist's own expression on a pin, checked against the DEF's net."""
        pins = self.netlist.instances[self.netlist_instance(instance)][1]
        if pin not in pins:
            raise RuntimeError(f"{unescape(instance)}/{pin} is not connected in {self.netlist_path}")
        expression = pins[pin]
        if unescape(expression) != unescape(self.net_of(instance, pin)):
            raise RuntimeError(f"{unescape(instance)}/{pin} is on {unescape(self.net_of(instance, pin))} in the DEF "
                               f"but on {expression} in the netlist")
        return expression

    def move_pin(self, instance, pin, net, like):
        """Moves a pin onto a net in both files; the net's expression is taken from the pin named by like."""
        old = self.net_of(instance, pin)
        if old == net:
            raise RuntimeError(f"{unescape(instance)}/{pin} is already on {unescape(net)}")
        expression = self.netlist_net(*like)
        self.edits.append((self.netlist_instance(instance), pin, expression))
        pattern = re.compile(r" ?" + pin_pattern(instance, pin).pattern)
        first, last = self.spans[old]
        removed = 0
        for index in range(first, last + 1):
            self.lines[index], count = pattern.subn("", self.lines[index])
            removed += count
        if removed != 1:
            raise RuntimeError(f"{unescape(instance)}/{pin} appears {removed} times on {unescape(old)}")
        anchor = pin_pattern(*like)
        first, last = self.spans[net]
        for index in range(first, last + 1):
            if anchor.search(self.lines[index]):
                self.lines[index] = anchor.sub(lambda match: f"{match[0]} ( {instance} {pin} )", self.lines[index], count=1)
                break
        else:
            raise RuntimeError(f"{unescape(like[0])}/{like[1]} is not on {unescape(net)}")
        say(f"{unescape(instance)}/{pin} moved from net {unescape(old)} to net {unescape(net)}, "
            f"{expression} in the netlist")

    def write(self):
        text = self.netlist.reconnect(self.edits)
        with open(self.def_path + ".new", "w") as handle:
            handle.writelines(self.lines)
        with open(self.netlist_path + ".new", "w") as handle:
            handle.write(text)
        os.replace(self.def_path + ".new", self.def_path)
        os.replace(self.netlist_path + ".new", self.netlist_path)
        say(f"wrote {self.def_path} and {self.netlist_path}")


def choose_clone(layout, wanted):
    gates = layout.gates()
    if wanted:
        chosen = [name for name in gates if unescape(name) == unescape(wanted)]
        if not chosen:
            raise LookupError(f"no clock gate {unescape(wanted)} among the {len(gates)} clock gates")
        return chosen[0]
    clones = [name for name in gates if CLONE.search(unescape(name))]
    if not clones:
        raise LookupError(f"no clock gate clone (a name ending in _clone<K>) among the {len(gates)} clock gates")
    say(f"{len(clones)} clock gate clones, taking the first")
    return clones[0]


# Swap a clone's enable
# The clone's GATE pin goes onto the enable of the nearest clock gate whose
# enable differs, so its registers load on another cluster's cycles.
def enable_swapped(layout, clone):
    enable = layout.net_of(clone, "GATE")
    others = [name for name in layout.gates() if name != clone and layout.net_of(name, "GATE") != enable]
    if not others:
        raise LookupError("no clock gate with another enable")
    neighbour = min(others, key=lambda name: layout.distance(clone, name))
    say(f"taking the enable of {unescape(neighbour)}, {layout.distance(clone, neighbour) / 1000:.1f} um away")
    layout.move_pin(clone, "GATE", layout.net_of(neighbour, "GATE"), (neighbour, "GATE"))


# Tie a clone's test enable low
# The clone's SCE pin goes onto the nearest tie cell's low output, so in
# shift its registers take the clock only when the functional enable is high.
def test_enable_low(layout, clone):
    ties = [name for name, (master, _) in layout.components.items()
            if "__conb_" in master and (name, "LO") in layout.pin_net]
    if not ties:
        raise LookupError("no tie cell with a connected LO output")
    tie = min(sorted(ties, key=natural), key=lambda name: layout.distance(clone, name))
    say(f"taking the low output of {unescape(tie)}, {layout.distance(clone, tie) / 1000:.1f} um away")
    layout.move_pin(clone, "SCE", layout.net_of(tie, "LO"), (tie, "LO"))


FAULTS = {"enable-swapped": enable_swapped, "test-enable-low": test_enable_low}


def main():
    parser = argparse.ArgumentParser(description="Plant a fault on a clock gate clone of a final layout.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("def_file", help="final DEF, rewritten in place together with the netlist of the same name")
    parser.add_argument("--clone", help="clock gate to take instead of the first clone")
    args = parser.parse_args()

    for path in (args.def_file, os.path.splitext(args.def_file)[0] + ".v"):
        if not os.path.isfile(path):
            return refuse(f"{path} is missing")
    try:
        layout = Layout(args.def_file)
        clone = choose_clone(layout, args.clone)
        say(f"planting {args.fault} on {unescape(clone)}")
        FAULTS[args.fault](layout, clone)
        layout.write()
    except (LookupError, RuntimeError) as error:
        return refuse(str(error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
