# Pin plan reading and writing

import csv
import io
import re

FIELDS = ["name", "direction", "edge", "layer", "x", "y", "width", "height"]
EDGES = ["west", "north", "east", "south"]
SUPPLY_USES = ("POWER", "GROUND")
DIE_LINE = re.compile(r"^#\s*Die ([\d.]+) x ([\d.]+) um, (\d+) database units per um\s*$")

# Shape corners by pin orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PlanError(Exception):
    pass


def statements(path):
    """Yield the token lists of the DEF statements up to the end of its pins."""
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                # Close a section on END and its name, which take no semicolon
                if tokens == ["END"]:
                    if word == "PINS":
                        return
                    tokens = []
                elif word == ";":
                    yield number, tokens
                    tokens = []
                else:
                    tokens.append(word)
    raise PlanError(f"{path} ends before END PINS")


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2])


def parse_pin(tokens):
    """Name, direction, use and absolute shapes of one PINS statement."""
    pin = {"name": tokens[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word in ("+", "SPECIAL"):
            index += 1
        elif word == "NET":
            index += 2
        elif word in ("DIRECTION", "USE"):
            pin[word.lower()] = tokens[index + 1]
            index += 2
        elif word == "PORT":
            ports.append({"rects": [], "origin": None})
            index += 1
        elif word == "LAYER":
            if not ports:
                ports.append({"rects": [], "origin": None})
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            ports[-1]["rects"].append((layer, point(tokens, index), point(tokens, index + 4)))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            if not ports:
                ports.append({"rects": [], "origin": None})
            orient = tokens[index + 5]
            if orient not in ORIENTATIONS:
                raise ValueError(f"unknown orientation {orient}")
            ports[-1]["origin"] = (point(tokens, index + 1), orient)
            index += 6
        else:
            raise ValueError(f"unknown keyword {word}")

    # Place each port's shapes at its origin
    for port in ports:
        if port["origin"] is None:
            continue
        (x, y), orient = port["origin"]
        turn = ORIENTATIONS[orient]
        for layer, first, second in port["rects"]:
            corners = [turn(*first), turn(*second)]
            xs = [x + c[0] for c in corners]
            ys = [y + c[1] for c in corners]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return pin


def read_layout_pins(path):
    """Design name, database units, die and pins of a DEF."""
    layout = {"design": None, "units": None, "die": None, "pins": {}}
    section = None
    for number, tokens in statements(path):
        if not tokens:
            continue
        try:
            if section is None:
                if tokens[0] == "DESIGN" and layout["design"] is None:
                    layout["design"] = tokens[1]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    numbers = [int(t) for t in tokens if re.match(r"^-?\d+$", t)]
                    if len(numbers) != 4:
                        raise ValueError("die area is not a rectangle")
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif tokens[0] == "PINS":
                    section = "PINS"
            elif tokens[0] == "-":
                pin = parse_pin(tokens)
                layout["pins"][pin["name"]] = pin
        except (ValueError, IndexError) as problem:
            raise PlanError(f"{path} line {number}: can't read '{' '.join(tokens[:6])} ...' ({problem})")
    for key in ("units", "die"):
        if layout[key] is None:
            raise PlanError(f"{path} has no {key}")
    return layout


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def microns(dbu, units):
    # Keep a fourth decimal only for a centre on a half database unit
    text = f"{dbu / units:.4f}"
    return text[:-1] if text.endswith("0") else text


def plan_rows(layout):
    """One row per signal pin, in um, by edge and then along it."""
    units = layout["units"]
    rows = []
    for name, pin in layout["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise PlanError(f"signal pin {name} has {len(pin['shapes'])} placed shapes, the plan takes one")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = edge_of(x, y, layout["die"])
        along = y if edge in ("west", "east") else x
        rows.append((EDGES.index(edge), along, name, {
            "name": name,
            "direction": (pin["direction"] or "").lower(),
            "edge": edge,
            "layer": layer,
            "x": microns(x, units),
            "y": microns(y, units),
            "width": microns(x1 - x0, units),
            "height": microns(y1 - y0, units),
        }))
    return [row for *_, row in sorted(rows, key=lambda r: r[:3])]


def plan_text(layout, source, run, commit):
    units = layout["units"]
    die = layout["die"]
    rows = plan_rows(layout)
    supplies = sorted(n for n, p in layout["pins"].items() if p["use"] in SUPPLY_USES)
    supply_layers = sorted({s[0] for n in supplies for s in layout["pins"][n]["shapes"]})
    text = io.StringIO()
    text.write(f"# Pin plan of {layout['design']}, generated by scripts/write_pin_plan. Regenerate it, never edit it.\n")
    text.write(f"# Layout {source} of run {run}, flow commit {commit}\n")
    text.write(f"# Die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um, "
               f"{units} database units per um\n")
    text.write(f"# Signal ports only. The supply pins {' and '.join(supplies)} are left out, as they are the grid's "
               f"{' and '.join(supply_layers)} straps across the whole block.\n")
    text.write("# The chip's grid joins them along their length, and the abstract view carries their shapes.\n")
    text.write("# Centre and size of each pin shape in um. The edge is the die edge nearest the centre.\n")
    writer = csv.DictWriter(text, FIELDS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    return text.getvalue(), rows, supplies


def read_plan(path):
    """Die, database units and rows of a plan, lengths in um."""
    plan = {"die": None, "units": None, "rows": {}}
    body = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                match = DIE_LINE.match(line)
                if match:
                    plan["die"] = (float(match.group(1)), float(match.group(2)))
                    plan["units"] = int(match.group(3))
            elif line.strip():
                body.append((number, line))
    if plan["die"] is None:
        raise PlanError(f"{path} has no die line")
    if not body or next(csv.reader([body[0][1]])) != FIELDS:
        raise PlanError(f"{path} has no header row {','.join(FIELDS)}")
    for number, line in body[1:]:
        values = next(csv.reader([line]))
        try:
            if len(values) != len(FIELDS):
                raise ValueError(f"{len(values)} fields")
            row = dict(zip(FIELDS, values))
            for key in ("x", "y", "width", "height"):
                row[key] = float(row[key])
            if row["edge"] not in EDGES:
                raise ValueError(f"edge {row['edge']}")
            if row["name"] in plan["rows"]:
                raise ValueError(f"second row for {row['name']}")
        except ValueError as problem:
            raise PlanError(f"{path} line {number}: can't read '{line.strip()}' ({problem})")
        plan["rows"][row["name"]] = row
    if not plan["rows"]:
        raise PlanError(f"{path} has no pins")
    return plan
