#!/usr/bin/env python3
# ECO layout picture

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MARK_LAYER = (1000, 0)
MARK_HALF_UM = 6.0


def placements(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not cells:
        sys.exit(f"eco_image: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO layout's DEF")
    parser.add_argument("--start", required=True, help="the release layout's DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    # Find the cells the ECO added
    start = placements(args.start)
    final = placements(args.def_file)
    added = {name: place for name, place in final.items()
             if name not in start and "__fill_" not in place[0] and "__tap" not in place[0]}
    print(f"eco_image: {len(added)} cells added over {len(start)}", flush=True)

    # Mark them on a layer of their own
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    mark = layout.layer(*MARK_LAYER)
    dbu = layout.dbu
    half = int(MARK_HALF_UM / dbu)
    def_units = 1000.0
    for _, x, y in added.values():
        cx = int(x / def_units / dbu)
        cy = int(y / def_units / dbu)
        top.shapes(mark).insert(db.Box(cx - half, cy - half, cx + half, cy + half))

    # Draw cells dimmed and the marks on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    for info in layout.layer_infos():
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        if (info.layer, info.datatype) == MARK_LAYER:
            props.fill_color = 0xd00000
            props.frame_color = 0xd00000
            props.dither_pattern = 0
        else:
            props.fill_color = 0xc8c8c8
            props.frame_color = 0xa0a0a0
            props.dither_pattern = 1
            if info.layer in (68, 69, 70, 71, 72):
                props.visible = False
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)
    print(f"eco_image: wrote {args.output}", flush=True)
    del index


if __name__ == "__main__":
    main()
