#!/usr/bin/env python3
# Clock tree picture

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

NAME = "clock_tree_image"
BANK_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
CLOCK_GATE = re.compile(r"dlclkp")
CLONE = re.compile(r"_clone\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
SIDEWAYS = {"E", "W", "FE", "FW"}

# Layers, background first
DIE = (1, 0)
BANK = (2, 0)
SINK = (3, 0)
LEAF_LINE = (10, 0)
BRANCH_LINE = (11, 0)
TRUNK_LINE = (12, 0)
PORT = (19, 0)
DEEPER = (20, 0)
LEAF = (21, 0)
BRANCH = (22, 0)
CLONE_GATE = (23, 0)
GATE = (24, 0)
TRUNK = (25, 0)
TEXT = (30, 0)

STYLE = {
    DIE: (0xf6f6f1, 0xb4b4aa),
    BANK: (0xcfcfcf, 0x8c8c8c),
    SINK: (0xc9cde0, 0xc9cde0),
    LEAF_LINE: (0x8fb89a, 0x8fb89a),
    BRANCH_LINE: (0x4f7fc4, 0x4f7fc4),
    TRUNK_LINE: (0xa01818, 0xa01818),
    PORT: (0x202020, 0x202020),
    DEEPER: (0x9a48c0, 0x5a2070),
    LEAF: (0x1f9a3c, 0x10602a),
    BRANCH: (0x2060d0, 0x103880),
    CLONE_GATE: (0xf2b81c, 0x8a6200),
    GATE: (0xe0600c, 0x7a3000),
    TRUNK: (0xb00000, 0x400000),
    TEXT: (0x202020, 0x202020),
}

# Line widths and marker sizes in pixels of the picture
TRUNK_PX = 6.0
BRANCH_PX = 3.0
LEAF_PX = 1.2
TRUNK_MARK_PX = 22
GATE_MARK_PX = 15
BRANCH_MARK_PX = 13
LEAF_MARK_PX = 7
PORT_MARK_PX = 30
SINK_PX = 2
TEXT_PX = 19


def fail(message):
    print(f"{NAME}: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        fail("no macros in the LEF files")
    return macros


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    units = 1000.0
    die = None
    components = {}
    ports = {}
    nets = {}
    section = None
    current = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            head = line.lstrip()
            if head.startswith("END "):
                section = None
                continue
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = line.split()[0]
                continue

            if section == "COMPONENTS":
                if head.startswith("- "):
                    words = head.split()
                    current = words[1]
                    components[current] = [words[2], None]
                match = PLACEMENT.search(line)
                if match and current:
                    components[current][1] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "PINS":
                if head.startswith("- "):
                    current = head.split()[1]
                match = PLACEMENT.search(line)
                if match and current:
                    ports[current] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if head.startswith("- "):
                    words = head.split(None, 2)
                    current = []
                    nets[words[1]] = current
                    connecting = True
                    head = words[2] if len(words) > 2 else ""
                if connecting:
                    stop = len(head)
                    for mark in ("+", ";"):
                        found = head.find(mark)
                        if found >= 0:
                            stop = min(stop, found)
                    current.extend(CONNECTION.findall(head[:stop]))
                    if stop < len(head):
                        connecting = False
    if die is None:
        fail(f"no DIEAREA in {path}")
    if not components or not nets:
        fail(f"no components or no nets in {path}")
    return units, die, components, ports, nets


def centre(component, macros, units):
    master, place = component
    if place is None:
        return None
    width, height = macros[master]["size"]
    x, y, orient = place
    if orient in SIDEWAYS:
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def tree_output(master, pin, macros):
    """The output that carries the clock on, or None for a sink."""
    macro = macros[master]
    outputs = signal_pins(macro, "OUTPUT")
    if CLOCK_GATE.search(master):
        gated = [name for name in outputs if name.startswith("GCLK")]
        return gated[0] if pin == "CLK" and gated else None
    inputs = signal_pins(macro, "INPUT")
    if len(inputs) == 1 and len(outputs) == 1 and pin == inputs[0]:
        return outputs[0]
    return None


def trace_tree(clock, components, ports, nets, macros):
    if clock not in ports:
        fail(f"no port {clock} in the DEF")
    driven = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            driven[(instance, pin)] = net
    start = [net for net, connections in nets.items() if ("PIN", clock) in connections]
    if not start:
        fail(f"port {clock} connects to no net")

    # Walk from the port, one depth at a time
    cells = {}
    edges = []
    sinks = []
    level = [(None, start[0])]
    depth = 0
    while level:
        depth += 1
        following = []
        for driver, net in level:
            for instance, pin in nets[net]:
                if instance == "PIN":
                    continue
                if instance not in components:
                    fail(f"net {net} names unknown instance {instance}")
                master = components[instance][0]
                if master not in macros:
                    fail(f"no LEF macro {master} for {instance}")
                if macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    continue
                output = tree_output(master, pin, macros)
                if output is None:
                    if signal_pins(macros[master], "OUTPUT"):
                        sinks.append(instance)
                    continue
                if instance in cells:
                    fail(f"{instance} is reached twice, the clock tree has a loop or reconvergence")
                cells[instance] = depth
                edges.append((driver, instance))
                out_net = driven.get((instance, output))
                if out_net:
                    following.append((instance, out_net))
        level = following
    if not cells:
        fail(f"port {clock} drives no buffer or clock gate, no tree found")
    if not sinks:
        fail(f"the {clock} tree reaches no sinks")
    return cells, edges, sinks


def role(instance, depth, master):
    if depth <= 2:
        return TRUNK
    if CLOCK_GATE.search(master):
        return CLONE_GATE if CLONE.search(instance) else GATE
    if depth == 3:
        return BRANCH
    return LEAF if depth == 4 else DEEPER


def add_marker(shapes, kind, point, size):
    x, y = point
    half = size / 2
    if kind in (TRUNK,):
        points = [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)]
    elif kind in (GATE, CLONE_GATE):
        points = [(x, y - half), (x + half, y), (x, y + half), (x - half, y)]
    elif kind == BRANCH:
        points = [(x - half, y - half * 0.8), (x + half, y - half * 0.8), (x, y + half)]
    else:
        points = [(x + half * dx, y + half * dy) for dx, dy in
                  ((1, 0.41), (0.41, 1), (-0.41, 1), (-1, 0.41), (-1, -0.41), (-0.41, -1), (0.41, -1), (1, -0.41))]
    shapes.insert(db.DPolygon([db.DPoint(px, py) for px, py in points]))


def add_port(shapes, point, size):
    x, y = point
    half = size / 2
    shapes.insert(db.DPolygon([db.DPoint(x - half, y - size), db.DPoint(x + half, y - size), db.DPoint(x, y)]))


def add_text(layout, shapes, text, x, y, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height)
    shapes.insert(region.moved(int(x / layout.dbu), int(y / layout.dbu)))
    return region.bbox().width() * layout.dbu


def write_row(layout, shapes, items, left, row, height, room):
    """Write symbols and labels in a row, smaller if the row is wider than the room."""
    generator = db.TextGenerator.default_generator()
    labels = [generator.text(label, layout.dbu, height) for _, label in items]
    width = sum(region.bbox().width() * layout.dbu + (symbol[1] + height * 0.6 if symbol else 0) + height * 2
                for (symbol, _), region in zip(items, labels)) - height * 2
    factor = min(1.0, room / width)
    x = left
    middle = row + height * factor / 2
    for symbol, label in items:
        if symbol:
            symbol[0](x, middle, factor)
            x += (symbol[1] + height * 0.6) * factor
        x += add_text(layout, shapes, label, x, row, height * factor) + height * factor * 2


def main():
    parser = argparse.ArgumentParser(description="Draw a layout's clock tree as flight lines over the outline.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell and bank LEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--name", required=True, help="layout name for the title")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Read the layout
    macros = read_lef(args.lef)
    print(f"{NAME}: reading {args.def_file}", flush=True)
    units, die, components, ports, nets = read_def(args.def_file)
    print(f"{NAME}: {len(components)} components, {len(nets)} nets", flush=True)

    # Trace the tree
    cells, edges, sinks = trace_tree(args.clock, components, ports, nets, macros)
    points = {name: centre(components[name], macros, units) for name in cells}
    points[None] = (ports[args.clock][0] / units, ports[args.clock][1] / units)
    unplaced = [name for name, point in points.items() if point is None]
    if unplaced:
        fail(f"{len(unplaced)} tree cells are not placed, first {unplaced[0]}")
    roles = {name: role(name, depth, components[name][0]) for name, depth in cells.items()}
    by_depth = Counter(cells.values())
    by_role = Counter(roles.values())
    for depth in sorted(by_depth):
        print(f"{NAME}: depth {depth}: {by_depth[depth]} cells", flush=True)
    print(f"{NAME}: {len(sinks)} sinks", flush=True)

    # Size the picture
    left, bottom, right, top = (value / units for value in die)
    margin = (right - left) * 0.02
    legend = (right - left) * 0.1
    frame = db.DBox(left - margin, bottom - margin - legend, right + margin, top + margin)
    scale = frame.width() / args.width
    height = int(round(frame.height() / scale))

    layout = db.Layout()
    layout.dbu = 0.001
    top_cell = layout.create_cell("clock_tree")
    shapes = {key: top_cell.shapes(layout.layer(*key)) for key in STYLE}

    # Draw the die and banks
    shapes[DIE].insert(db.DBox(left, bottom, right, top))
    for component in components.values():
        if component[0] == BANK_MASTER and component[1]:
            x, y = centre(component, macros, units)
            width, height_um = macros[BANK_MASTER]["size"]
            if component[1][2] in SIDEWAYS:
                width, height_um = height_um, width
            shapes[BANK].insert(db.DBox(x - width / 2, y - height_um / 2, x + width / 2, y + height_um / 2))

    # Draw the sinks as faint dots
    sink_half = SINK_PX * scale / 2
    for instance in sinks:
        point = centre(components[instance], macros, units)
        if point and components[instance][0] != BANK_MASTER:
            shapes[SINK].insert(db.DBox(point[0] - sink_half, point[1] - sink_half,
                                        point[0] + sink_half, point[1] + sink_half))

    # Draw the flight lines by the depth of the load
    for driver, load in edges:
        depth = cells[load]
        if depth <= 2:
            layer, pixels = TRUNK_LINE, TRUNK_PX
        elif depth == 3:
            layer, pixels = BRANCH_LINE, BRANCH_PX
        else:
            layer, pixels = LEAF_LINE, LEAF_PX
        start, end = points[driver], points[load]
        if start == end:
            continue
        shapes[layer].insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], pixels * scale, pixels * scale / 2,
                                      pixels * scale / 2, True))

    # Mark the cells
    sizes = {TRUNK: TRUNK_MARK_PX, GATE: GATE_MARK_PX, CLONE_GATE: GATE_MARK_PX,
             BRANCH: BRANCH_MARK_PX, LEAF: LEAF_MARK_PX, DEEPER: LEAF_MARK_PX}
    for name, kind in roles.items():
        add_marker(shapes[kind], kind, points[name], sizes[kind] * scale)
    add_port(shapes[PORT], points[None], PORT_MARK_PX * scale)

    # Write the title and legend
    text_height = TEXT_PX * scale
    room = right - left
    row = bottom - margin - text_height * 1.4
    depths = ", ".join(f"{depth}: {by_depth[depth]}" for depth in sorted(by_depth))
    title = f"{args.name} {args.clock} tree, {len(sinks)} sinks, cells at depth {depths}"
    write_row(layout, shapes[TEXT], [(None, title)], left, row, text_height, room)

    # Name the markers with their counts
    def marker(kind):
        width = sizes[kind] * scale

        def draw(x, middle, factor):
            add_marker(shapes[kind], kind, (x + width * factor / 2, middle), width * factor)
        return draw, width

    def port():
        size = text_height * 1.2

        def draw(x, middle, factor):
            add_port(shapes[PORT], (x + size * factor / 2, middle + size * factor / 2), size * factor)
        return draw, size

    markers = [
        (port(), "port"),
        (marker(TRUNK), f"roots and nodes {by_role[TRUNK]}"),
        (marker(GATE), f"clock gates {by_role[GATE]}"),
        (marker(CLONE_GATE), f"clock gate clones {by_role[CLONE_GATE]}"),
        (marker(BRANCH), f"branch buffers {by_role[BRANCH]}"),
        (marker(LEAF), f"leaf buffers {by_role[LEAF]}"),
        (marker(DEEPER), f"depth 5 and deeper {by_role[DEEPER]}"),
    ]
    row -= text_height * 2.0
    write_row(layout, shapes[TEXT], markers, left, row, text_height, room)

    # Name the lines
    def line(layer, pixels):
        length = text_height * 2.5

        def draw(x, middle, factor):
            shapes[layer].insert(db.DPath([db.DPoint(x, middle), db.DPoint(x + length * factor, middle)],
                                          pixels * scale))
        return draw, length

    lines = [
        (line(TRUNK_LINE, TRUNK_PX), "port to roots to nodes"),
        (line(BRANCH_LINE, BRANCH_PX), "nodes to depth 3"),
        (line(LEAF_LINE, LEAF_PX * 1.5), "to depth 4 and below"),
    ]
    row -= text_height * 2.0
    write_row(layout, shapes[TEXT], lines, left, row, text_height, room)

    # Render offscreen, background layers first
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key in STYLE:
        fill, edge = STYLE[key]
        props = lay.LayerPropertiesNode()
        props.source = f"{key[0]}/{key[1]}@1"
        props.fill_color = fill
        props.frame_color = edge
        props.dither_pattern = 0
        props.width = 0 if key not in (DIE, BANK) else 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(frame)
    if os.path.exists(args.output):
        os.remove(args.output)
    view.save_image(args.output, args.width, height)
    if not os.path.isfile(args.output):
        fail(f"no picture written to {args.output}")
    print(f"{NAME}: wrote {args.output}, {args.width} x {height} px", flush=True)
    del index


if __name__ == "__main__":
    main()
