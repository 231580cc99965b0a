"""Feed points of the package bumps on the M9 straps, for signoff/bumps.toml.

usage: python3 flow/bumps.py DEF > signoff/bumps.toml
"""
import re
import sys

PITCH = 50.0
PAD = 16.0
ROWS = (25.0, 75.0, 125.0)
FIRST_COLUMN = {"VDD": 25.0, "VSS": 50.0}
POINTS_ALONG = (-6.0, -3.0, 0.0, 3.0, 6.0)


def straps(path):
    found = {"VDD": set(), "VSS": set()}
    units = None
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            if net not in found:
                continue
            for wire in re.finditer(r"(?:ROUTED|NEW)\s+M9\s+\d+\s*(?:\+\s*SHAPE\s+\w+\s*)?"
                                    r"\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+|\*)\s+(\d+|\*)", line):
                x_start, y_start, x_end, y_end = wire.groups()
                if x_end not in ("*", x_start):
                    sys.exit(f"M9 wire of {net} at x {x_start} is not upright")
                found[net].add((int(x_start), int(y_start), int(y_end)))
    if units is None or not found["VDD"] or not found["VSS"]:
        sys.exit(f"no M9 straps of VDD and VSS in {path}")
    return {net: sorted((x / units, y0 / units, y1 / units) for x, y0, y1 in wires)
            for net, wires in found.items()}


def main(path):
    grid = straps(path)
    right = max(x for wires in grid.values() for x, _, _ in wires)
    print("# written by flow/bumps.py from the routed DEF")
    print("[power]")
    for net in ("VDD", "VSS"):
        points = []
        column = FIRST_COLUMN[net]
        while column <= right + PAD / 2:
            for row in ROWS:
                under = [(x, y0, y1) for x, y0, y1 in grid[net] if abs(x - column) <= PAD / 2]
                if not under:
                    sys.exit(f"the {net} bump at {column} {row} covers no M9 strap")
                for x, y0, y1 in under:
                    for step in POINTS_ALONG:
                        y = row + step
                        if not y0 <= y <= y1:
                            sys.exit(f"point {x} {y} lies off the {net} strap")
                        points.append(f'["M9", {x:.3f}, {y:.3f}]')
            column += PITCH
        print(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            print("  " + ", ".join(points[start:start + 5]) + ",")
        print("]")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
