#!/usr/bin/env python3
"""Plant pin faults in a copy of a placed or routed base DEF.

The copy moves one west pin (smp_valid) 2.72 um up its edge and one north pin
(sts_valid) 0.92 um along its edge. The pin comparison of the smaller outline
against this copy must then fail on both edges.

usage: pin_faults.py BASE_DEF FAULTY_DEF
"""

import re
import sys

MOVES = {
    # pin: (dx, dy) in database units (1000 per um)
    "smp_valid": (0, 2720),
    "sts_valid": (920, 0),
}


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    moved = set()
    current = None
    section = None
    with open(source) as read, open(target, "w") as write:
        for line in read:
            tokens = line.split()
            if tokens[:1] == ["PINS"]:
                section = "PINS"
            elif tokens[:2] == ["END", "PINS"]:
                section = None
            elif section == "PINS" and tokens[:1] == ["-"]:
                current = tokens[1]
            elif section == "PINS" and current in MOVES and current not in moved:
                match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    dx, dy = MOVES[current]
                    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
                    line = line[:match.start()] + f"+ {match.group(1)} ( {x} {y} )" + line[match.end():]
                    moved.add(current)
            write.write(line)
    missing = set(MOVES) - moved
    if missing:
        print(f"pin_faults: no placed pin {sorted(missing)} in {source}", file=sys.stderr)
        return 1
    print(f"pin_faults: moved {', '.join(sorted(moved))} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
