#!/usr/bin/env python3
import argparse
import collections
import re

from layout_files import CheckError, cannot_run, fail, open_text, read_def

CELL = re.compile(r"^\s*\\?([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL))\s+\S")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIMIT_PCT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def cells_of_netlist(path):
    with open_text(path) as text:
        for line in text:
            match = CELL.match(line)
            if match:
                yield match.group(1)


def cells_of_def(path):
    for component in read_def(path).components.values():
        yield component.master


def main():
    parser = argparse.ArgumentParser(description=f"Fails when more than {LIMIT_PCT:g}% of the logic cells are SLVT.")
    parser.add_argument("layout", help="a Verilog netlist or a DEF")
    arguments = parser.parse_args()

    is_def = arguments.layout.endswith((".def", ".def.gz"))
    masters = cells_of_def(arguments.layout) if is_def else cells_of_netlist(arguments.layout)
    counts = collections.Counter()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not PHYSICAL.match(master):
            counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        cannot_run(f"no standard cell found in {arguments.layout}")
    share = 100.0 * counts["SLVT"] / total
    summary = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("RVT", "LVT", "SLVT"))
    print(f"{arguments.layout}: {total} logic cells ({summary}), SLVT {share:.1f}%")
    if share > LIMIT_PCT:
        fail(f"SLVT share {share:.1f}% is above {LIMIT_PCT:g}%")
    print(f"PASS: SLVT share {share:.1f}% is within {LIMIT_PCT:g}%")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        cannot_run(str(error))
