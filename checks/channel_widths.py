#!/usr/bin/env python3
import argparse
import re

from layout_files import CheckError, cannot_run, fail, read_config, read_def, read_lef

LIMIT_UM = 12.0
CENTRE_AFTER = "u_port3"            # the centre region, not a plain channel, lies east of it
REPEATER = re.compile(r"^(BUF|INV|HB|TAPCELL|FILLER|DECAP|TIE)")


def main():
    parser = argparse.ArgumentParser(description=f"Fails on a plain channel of the top wider than {LIMIT_UM:g} um.")
    parser.add_argument("--def", dest="layout", required=True, help="the top's floorplan or placed DEF")
    parser.add_argument("--config", required=True, help="the top's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that include the partition's abstract")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    design = read_def(arguments.layout)
    settings = read_config(arguments.config)
    partition = settings.get("TOP_PARTITION_CELL", "voq_port")
    if partition not in masters:
        raise CheckError(f"no LEF for the partition {partition}")
    if "CORE_AREA" not in settings:
        raise CheckError("the config has no CORE_AREA")
    core = [float(value) for value in settings["CORE_AREA"].split()]

    # PARTITIONS
    size = masters[partition]
    blocks = sorted((component for component in design.components.values() if component.master == partition),
                    key=lambda component: component.x)
    if len(blocks) != 8:
        raise CheckError(f"{len(blocks)} instances of {partition}, not 8")
    unplaced = [block.name for block in blocks if block.status not in ("PLACED", "FIXED")]
    if unplaced:
        raise CheckError("not placed: " + " ".join(unplaced))
    boxes = []
    for block in blocks:
        upright = block.orient in ("N", "S", "FN", "FS")
        width, height = (size.width, size.height) if upright else (size.height, size.width)
        boxes.append((block.name, block.x, block.y, block.x + width, block.y + height))

    # CHANNELS
    channels = []
    for west, east in zip(boxes, boxes[1:]):
        if west[0] == CENTRE_AFTER:
            continue
        channels.append((f"{west[0]} to {east[0]}", (west[3], min(west[2], east[2]), east[1], max(west[4], east[4]))))
    spine_bottom = max(box[4] for box in boxes)
    channels.append(("spine", (min(box[1] for box in boxes), spine_bottom, max(box[3] for box in boxes), core[3])))

    problems = []
    for name, (left, bottom, right, top) in channels:
        width = top - bottom if name == "spine" else right - left
        print(f"{name}: {width:.2f} um")
        if width > LIMIT_UM + 1e-6:
            problems.append(f"{name} is {width:.2f} um wide")
        if width < 0:
            problems.append(f"{name} has a negative width: the partitions overlap")
        for component in design.components.values():
            if component.master == partition or REPEATER.match(component.master):
                continue
            if component.status in ("PLACED", "FIXED") and left < component.x < right and bottom < component.y < top:
                problems.append(f"{component.name} ({component.master}) stands in the {name}, which takes only repeaters")
                break

    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} channel problems in {arguments.layout}")
    print(f"PASS: {len(channels)} plain channels, each at most {LIMIT_UM:g} um")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        cannot_run(str(error))
    except (KeyError, ValueError, IndexError) as error:
        cannot_run(f"cannot read the layout: {type(error).__name__} {error}")
