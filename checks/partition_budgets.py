#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

MISSED = 1
CANNOT_RUN = 2
MODES = ("func", "shift")


class CannotRun(Exception):
    pass


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def figure(text):
    return int(text.replace(",", ""))


# SPECIFICATION
# The table under "Partition budgets": port names, direction, budget in ps,
# one for both modes or one for each.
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
        found = re.fullmatch(r"([0-9,]+) ps", budget)
        by_mode = re.fullmatch(r"([0-9,]+) ps \(``func``\), ([0-9,]+) ps \(``shift``\)", budget)
        if found:
            figures = {mode: figure(found.group(1)) for mode in MODES}
        elif by_mode:
            figures = {"func": figure(by_mode.group(1)), "shift": figure(by_mode.group(2))}
        else:
            raise CannotRun(f"unparsed row of the partition budgets: {cells}")
        if direction not in ("input", "output"):
            raise CannotRun(f"unparsed row of the partition budgets: {cells}")
        ports = re.findall(r"``([^`]+)``", names)
        if not ports:
            raise CannotRun(f"row without port names: {cells}")
        rows.append((ports, direction, figures))
    if not rows:
        raise CannotRun(f"no budgets in the partition budgets table of {path}")
    return rows


# CONSTRAINTS
# port_budget $outside PATTERN INPUT OUTPUT, in both modes or inside a branch
# on $sdc_mode.
def sdc_budgets(path):
    budgets = []
    modes = set(MODES)
    flow_only = False
    allowance_zero = False
    for line in read(path).splitlines():
        # The allowance starts at 0 and may change only in the flow's mode,
        # so that sign-off's minimums stay 0.
        if re.match(r'if \{\$sdc_mode eq "flow"', line):
            flow_only = True
        setting = re.match(r"\s*set voq_port_input_allowance (.*)$", line)
        if setting:
            if setting.group(1).strip() == "{0 0}" and not flow_only:
                allowance_zero = True
            elif not flow_only:
                raise CannotRun(f"{path}: the crosstalk allowance is set outside the flow's mode: '{line.strip()}'")
        branch = re.match(r'\s*if \{\$sdc_mode eq "(\w+)"\} \{\s*$', line)
        if branch:
            modes = {branch.group(1)}
            continue
        if re.match(r"\s*\} else \{\s*$", line):
            modes = set(MODES) - modes
            continue
        if re.match(r"\}\s*$", line):
            modes = set(MODES)
            flow_only = False
            continue
        # The layout flow's crosstalk allowance may follow, which sign-off's
        # modes leave at 0.
        found = re.match(r"\s*port_budget \$outside (\{[^}]*\}|\S+) (\d+) (\d+)(?: \$voq_port_input_allowance)?\s*$", line)
        if found:
            if line.rstrip().endswith("$voq_port_input_allowance") and not allowance_zero:
                raise CannotRun(f"{path}: the crosstalk allowance is used before it is set to {{0 0}}")
            patterns = found.group(1).strip("{}").split()
            budgets.append((patterns, set(modes), int(found.group(2)), int(found.group(3))))
        elif re.match(r"\s*port_budget\b", line):
            raise CannotRun(f"{path}: cannot parse '{line.strip()}'")
    if not budgets:
        raise CannotRun(f"no port_budget lines in {path}")
    return budgets


# SIGN-OFF CONFIGURATION
def toml_budgets(path):
    try:
        config = tomllib.loads(read(path))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"cannot parse {path}: {error}")
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        raise CannotRun(f"no [[timing.port]] entries in {path}")
    return entries


def sdc_figure(budgets, port, direction, mode):
    for patterns, modes, input_delay, output_delay in budgets:
        if mode in modes and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return input_delay if direction == "input" else output_delay
    return None


# A named entry tightens "*", so the last one that matches binds.
def toml_figure(entries, port, direction, mode):
    found = None
    for entry in entries:
        if mode in entry.get("modes", MODES) and fnmatch.fnmatchcase(port, entry["name"]):
            key = "input_ns" if direction == "input" else "output_ns"
            if key in entry:
                found = round(entry[key][1] * 1000)
    return found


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
    for ports, direction, figures in rows:
        for port in ports:
            sample = port.replace("*", "x")
            for mode in MODES:
                budget = figures[mode]
                sdc = sdc_figure(budgets, sample, direction, mode)
                config = toml_figure(entries, sample, direction, mode)
                if sdc != budget or config != budget:
                    print(f"FAIL  {port} {direction} {mode}: specification {budget} ps, constraints {sdc} ps, "
                          f"sign-off configuration {config} ps")
                    faults += 1
                else:
                    print(f"PASS  {port} {direction} {mode}: {budget} ps")
    if faults:
        print(f"FAIL: {faults} partition budgets differ between the specification, the constraints "
              "and the sign-off configuration")
        return MISSED
    print("PASS: every partition budget is the same in the specification, the constraints and the "
          "sign-off configuration")
    return 0


if __name__ == "__main__":
    sys.exit(main())
