#!/usr/bin/env python3
import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def read_straps(path, layer):
    straps = {}
    units = None
    die = None
    net = None
    in_special = False
    try:
        design = open(path)
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error.strerror}")
    with design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = STRIPE.search(line)
                if match and match.group(1) == layer:
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    if x0 != x1:
                        sys.exit(f"{layer} stripe of {net} at y {y0} is not vertical")
                    straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA line")
    return units, die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=20.0)
    parser.add_argument("--offset", action="append", default=[],
                        help="NET=X: x of the rail's first bump column, in um")
    parser.add_argument("--rows", type=int, default=3)
    parser.add_argument("--check", help="configuration that must hold the block as printed")
    args = parser.parse_args()
    lines = []

    units, die, straps = read_straps(args.def_file, args.layer)
    die_x1, die_y1 = die[2] / units, die[3] / units
    middle = die_y1 / 2
    rows = [middle + args.pitch * (row - (args.rows - 1) / 2) for row in range(args.rows)]
    half = args.pad / 2
    contacts = [-half * 0.8, 0.0, half * 0.8]

    lines.append(f"# Written by flow/solstice_voq/bump_sources.py from the floorplan: bumps on a "
                 f"{args.pitch:g} um grid per rail, each a {args.pad:g} um pad over the {args.layer} straps below it")
    for item in args.offset:
        net, first = item.split("=")
        if net not in straps:
            sys.exit(f"no {args.layer} straps on {net}")
        points = []
        x = float(first)
        bumps = 0
        while x <= die_x1 - half:
            for y in rows:
                under = [strap for strap in straps[net] if abs(strap[0] / units - x) <= half]
                under = [strap for strap in under if strap[1] / units <= y - half and strap[2] / units >= y + half]
                if not under:
                    sys.exit(f"bump of {net} at ({x:g}, {y:g}) has no {args.layer} strap under it")
                bumps += 1
                for strap in under:
                    for dy in contacts:
                        points.append((strap[0] / units, y + dy))
            x += args.pitch
        lines.append(f"# {net}: {bumps} bumps, {len(points)} points")
        body = ",\n".join(f'  ["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in points)
        lines.append(f"sources.{net} = [\n{body},\n]")

    block = "\n".join(lines) + "\n"
    if args.check:
        try:
            with open(args.check) as configuration:
                text = configuration.read()
        except OSError as error:
            sys.exit(f"FAIL cannot read {args.check}: {error.strerror}")
        if block not in text:
            sys.exit(f"FAIL {args.check} does not hold the bump plan of {args.def_file}")
        print(f"PASS {args.check} holds the bump plan of {args.def_file}")
    else:
        sys.stdout.write(block)


if __name__ == "__main__":
    main()
