#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

MISSED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# SPECIFICATION
# The table under "Partition budgets": port names, direction, budget in ps.
def spec_rows(path):
    text = read(path)
    start = text.find("\nPartition budgets\n")
    if start < 0:
        raise CannotRun(f"{path} has no section Partition budgets")
    table = text.find(".. list-table::", start)
    end = text.find("\n\n", text.find("   * -", table))
    while end >= 0 and text[end + 2:end + 8] == "   * -":
        end = text.find("\n\n", end + 2)
    block = text[table:end if end >= 0 else len(text)]
    rows = []
    for row in re.split(r"\n   \* - ", block)[2:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"\n     - ?", row)]
        if len(cells) != 4:
            raise CannotRun(f"unparsed row of the partition budgets: {cells}")
        names, direction, _, budget = cells
        if budget == "shift mode only":
            continue
        found = re.fullmatch(r"([0-9,]+) ps", budget)
        if not found or direction not in ("input", "output"):
            raise CannotRun(f"unparsed row of the partition budgets: {cells}")
        ports = re.findall(r"``([^`]+)``", names)
        if not ports:
            raise CannotRun(f"row without port names: {cells}")
        rows.append((ports, direction, int(found.group(1).replace(",", ""))))
    if not rows:
        raise CannotRun(f"no budgets in the partition budgets table of {path}")
    return rows


# CONSTRAINTS
# port_budget $outside PATTERN INPUT OUTPUT, outside the shift-mode branch.
def sdc_budgets(path):
    budgets = []
    for line in read(path).splitlines():
        found = re.match(r"\s*port_budget \$outside (\{[^}]*\}|\S+) (\d+) (\d+)\s*$", line)
        if found and "scan_" not in found.group(1):
            patterns = found.group(1).strip("{}").split()
            budgets.append((patterns, int(found.group(2)), int(found.group(3))))
    if not budgets:
        raise CannotRun(f"no port_budget lines in {path}")
    return budgets


# SIGN-OFF CONFIGURATION
def toml_budgets(path):
    try:
        config = tomllib.loads(read(path))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"cannot parse {path}: {error}")
    entries = [entry for entry in config.get("timing", {}).get("port", [])
               if "func" in entry.get("modes", ["func"])]
    if not entries:
        raise CannotRun(f"no [[timing.port]] entries in {path}")
    return entries


def sdc_figure(budgets, port, direction):
    for patterns, input_delay, output_delay in budgets:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return input_delay if direction == "input" else output_delay
    return None


# A named entry tightens "*", so the last one that matches binds.
def toml_figure(entries, port, direction):
    figure = None
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]):
            key = "input_ns" if direction == "input" else "output_ns"
            if key in entry:
                figure = round(entry[key][1] * 1000)
    return figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    try:
        rows = spec_rows(args.spec)
        budgets = sdc_budgets(args.sdc)
        entries = toml_budgets(args.config)
    except CannotRun as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return CANNOT_RUN

    faults = 0
    for ports, direction, budget in rows:
        for port in ports:
            sample = port.replace("*", "x")
            sdc = sdc_figure(budgets, sample, direction)
            config = toml_figure(entries, sample, direction)
            if sdc != budget or config != budget:
                print(f"FAIL  {port} {direction}: specification {budget} ps, constraints {sdc} ps, "
                      f"sign-off configuration {config} ps")
                faults += 1
            else:
                print(f"PASS  {port} {direction}: {budget} ps")
    if faults:
        print(f"FAIL: {faults} partition budgets differ between the specification, the constraints "
              "and the sign-off configuration")
        return MISSED
    print("PASS: every partition budget is the same in the specification, the constraints and the "
          "sign-off configuration")
    return 0


if __name__ == "__main__":
    sys.exit(main())
