#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

MISSED = 1
CANNOT_RUN = 2
RAIL_LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^(?P<pct>\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most [^)]*\), (?P<mv>\d+(?:\.\d*)?) mV\b")


class CannotRun(Exception):
    pass


def fail(message, status):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(status)


def load(path, reader, mode):
    try:
        with open(path, mode) as stream:
            return reader(stream)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except (ValueError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot parse {path}: {error}")


def share_of(path):
    limits = load(path, tomllib.load, "rb")
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise CannotRun(f"{path} gives no [limits] ir_drop_pct")
    return float(share)


def drops_of(path):
    """The sign-off run's level name and its drop on each rail, as {rail: (percent, millivolts)}."""
    report = load(path, json.load, "r")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise CannotRun(f"{path} is not a sign-off report")
    name = report.get("name", path)
    if "ir" in report.get("not_run", []):
        raise CannotRun(f"{path}: the ir check was not run for {name}")
    check = report["checks"].get("ir")
    if not isinstance(check, dict) or check.get("status") in (None, "n/a"):
        raise CannotRun(f"{path}: {name} has no result of the ir check")

    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: cannot parse the drop of {rail}: {item.get('text')!r}")
        drops[rail] = (float(match["pct"]), float(match["mv"]))
    if not drops:
        raise CannotRun(f"{path}: {name} reports no drop for any rail")

    # The per-rail lines round the figure, so they are checked against it.
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise CannotRun(f"{path}: {name} has no ir_drop_pct figure")
    worst = max(pct for pct, mv in drops.values())
    if abs(worst - figure) > 0.001:
        raise CannotRun(f"{path}: the worst rail of {name} ({worst:g}%) is not its ir_drop_pct ({figure:g}%)")
    return name, drops


def supply_of(drops):
    """Supply volts implied by the drops, from the rail with the largest drop in millivolts."""
    pct, mv = max(drops.values(), key=lambda drop: drop[1])
    return mv / pct / 10 if pct > 0 else None


def main():
    parser = argparse.ArgumentParser(
        description=f"Fails when the partition's and the top's static IR drop add up to more than "
                    f"{RAIL_LIMIT_PCT:g}% on a rail, or either level is above its own share.")
    parser.add_argument("--partition", nargs=2, required=True, metavar=("REPORT", "LIMITS"),
                        help="the partition's report.json and its limits file")
    parser.add_argument("--top", nargs=2, required=True, metavar=("REPORT", "LIMITS"),
                        help="the top's report.json and its limits file")
    arguments = parser.parse_args()

    levels = []
    for report, limits in (arguments.partition, arguments.top):
        share = share_of(limits)
        name, drops = drops_of(report)
        levels.append((name, share, drops))

    supplies = [supply_of(drops) for name, share, drops in levels]
    if None not in supplies and abs(supplies[0] - supplies[1]) > 0.02 * max(supplies):
        raise CannotRun(f"the levels' drops are of different supplies ({supplies[0]:.3f} V and {supplies[1]:.3f} V)")

    (block, block_share, block_drops), (top, top_share, top_drops) = levels
    for rail in sorted(set(block_drops) ^ set(top_drops)):
        missing = top if rail in block_drops else block
        raise CannotRun(f"rail {rail} has no drop in the report of {missing}")

    problems = []
    print(f"{'rail':6} {block:>14} {top:>14} {'sum':>8} {'limit':>6}")
    for rail in sorted(block_drops):
        block_pct = block_drops[rail][0]
        top_pct = top_drops[rail][0]
        total = block_pct + top_pct
        print(f"{rail:6} {block_pct:13.3f}% {top_pct:13.3f}% {total:7.3f}% {RAIL_LIMIT_PCT:5g}%")
        if block_pct > block_share:
            problems.append(f"{rail}: {block} drops {block_pct:.3f}%, above its share of {block_share:g}%")
        if top_pct > top_share:
            problems.append(f"{rail}: {top} drops {top_pct:.3f}%, above its share of {top_share:g}%")
        if total > RAIL_LIMIT_PCT:
            problems.append(f"{rail}: {block_pct:.3f}% + {top_pct:.3f}% = {total:.3f}% is above {RAIL_LIMIT_PCT:g}%")

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        fail(f"{len(problems)} IR-drop limits missed", MISSED)
    print(f"PASS: every rail drops at most {RAIL_LIMIT_PCT:g}% over both levels "
          f"({block} within {block_share:g}%, {top} within {top_share:g}%)")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        fail(str(error), CANNOT_RUN)
