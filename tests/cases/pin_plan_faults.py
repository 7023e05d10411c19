#!/usr/bin/env python3
# Pin plan faults

import argparse
import re
import sys

# Layout faults in database units (1000 per um)
PIN_FAULTS = {
    "smp_valid": ("move", 0, 2720),
    "sts_data[3]": ("move", 2300, 0),
    "sts_ready": ("move", 0, -460),
    "test_mode": ("place", 245, 550000),
    "res_valid": ("layer", "met4"),
    "apb_pwrite": ("shape", "( -70 -490 ) ( 70 490 )"),
    "apb_pready": ("direction", "INOUT"),
    "scan_en": ("second shape",),
}

# Plan faults
DROPPED_ROW = "res_ready"
DIE_WIDENING = 1.0


def fault_line(line, fault):
    """Apply one fault to a line of a pin statement, or return None."""
    kind = fault[0]
    if kind in ("move", "place"):
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            return None
        if kind == "move":
            x, y = int(match.group(2)) + fault[1], int(match.group(3)) + fault[2]
        else:
            x, y = fault[1], fault[2]
        return line[:match.start()] + f"+ {match.group(1)} ( {x} {y} )" + line[match.end():]
    if kind == "second shape":
        return line + line if "+ LAYER " in line else None
    if kind == "layer":
        changed = re.sub(r"\+ LAYER \S+", f"+ LAYER {fault[1]}", line, count=1)
    elif kind == "shape":
        changed = re.sub(r"(\+ LAYER \S+ )\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", rf"\g<1>{fault[1]}", line, count=1)
    else:
        changed = re.sub(r"\+ DIRECTION \S+", f"+ DIRECTION {fault[1]}", line, count=1)
    return changed if changed != line else None


def plant_layout(source, target):
    applied = set()
    section = None
    current = None
    with open(source) as read, open(target, "w") as write:
        for line in read:
            tokens = line.split()
            if tokens[:1] == ["PINS"]:
                section = "PINS"
            elif tokens[:2] == ["END", "PINS"]:
                section = None
            elif section == "PINS" and tokens[:1] == ["-"]:
                current = tokens[1]
            if section == "PINS" and current in PIN_FAULTS and current not in applied:
                changed = fault_line(line, PIN_FAULTS[current])
                if changed is not None:
                    line = changed
                    applied.add(current)
            write.write(line)
    return sorted(set(PIN_FAULTS) - applied)


def plant_plan(source, target):
    dropped = widened = False
    with open(source) as read, open(target, "w") as write:
        for line in read:
            match = re.match(r"^(# Die )([\d.]+)( x .*)$", line, re.DOTALL)
            if match:
                line = f"{match.group(1)}{float(match.group(2)) + DIE_WIDENING:.3f}{match.group(3)}"
                widened = True
            elif line.startswith(DROPPED_ROW + ","):
                dropped = True
                continue
            write.write(line)
    return [name for name, done in (("die line", widened), (DROPPED_ROW, dropped)) if not done]


def main():
    parser = argparse.ArgumentParser(description="Plant pin faults in copies of a routed layout and its pin plan.")
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("faulty_def")
    parser.add_argument("faulty_plan")
    args = parser.parse_args()

    # Plant the layout faults
    missing = plant_layout(args.def_file, args.faulty_def)
    if missing:
        print(f"pin_plan_faults: no pin statement to change for {missing} in {args.def_file}", file=sys.stderr)
        return 1
    print(f"pin_plan_faults: changed {', '.join(sorted(PIN_FAULTS))} in {args.faulty_def}", flush=True)

    # Plant the plan faults
    missing = plant_plan(args.plan, args.faulty_plan)
    if missing:
        print(f"pin_plan_faults: no {missing} in {args.plan}", file=sys.stderr)
        return 1
    print(f"pin_plan_faults: widened the die by {DIE_WIDENING} um and dropped {DROPPED_ROW} in {args.faulty_plan}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
