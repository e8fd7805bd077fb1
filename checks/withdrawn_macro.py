#!/usr/bin/env python3
import argparse
import os
import re
import sys

from layout_files import CheckError, cannot_run, fail, open_text

WITHDRAWN = "fakeregfile_128x64"
NETLIST_SUFFIXES = (".v", ".vg", ".sv", ".v.gz", ".def", ".def.gz")


def netlists(root):
    for folder, subfolders, files in os.walk(root, followlinks=True):
        subfolders.sort()
        for name in sorted(files):
            if name.endswith(NETLIST_SUFFIXES):
                yield os.path.join(folder, name)


def main():
    parser = argparse.ArgumentParser(description=f"Fails on any netlist under the folders that names {WITHDRAWN}.")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    pattern = re.compile(r"\b" + WITHDRAWN + r"\b")
    checked = 0
    found = []
    for root in arguments.folders:
        if not os.path.isdir(root):
            cannot_run(f"{root} is not a folder")
        for path in netlists(root):
            checked += 1
            with open_text(path) as text:
                for number, line in enumerate(text, 1):
                    if pattern.search(line):
                        found.append(f"{path}:{number}")
                        break

    if checked == 0:
        cannot_run("no netlist found under " + " ".join(arguments.folders))
    for place in found:
        print(f"{place}: names {WITHDRAWN}", file=sys.stderr)
    if found:
        fail(f"{len(found)} of {checked} netlists name the withdrawn {WITHDRAWN}")
    print(f"PASS: none of {checked} netlists names {WITHDRAWN}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        cannot_run(str(error))
