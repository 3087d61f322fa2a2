#!/usr/bin/env python3
"""Cell counts by kind at each stage of a level."""

import os
import subprocess
import sys

KINDS = ["logic", "port", "tree", "setup", "hold", "slew", "tap", "fill", "macro"]


def count(odb):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_growth.tcl")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script],
                            env=dict(os.environ, CELL_GROWTH_ODB=odb),
                            capture_output=True, text=True, timeout=1800)
    tally = {}
    for line in result.stdout.splitlines():
        if line.startswith("cell_growth: "):
            kind, number = line.split()[1:3]
            tally[kind] = int(number)
    if result.returncode != 0 or not tally:
        sys.exit(f"cell_growth: FAIL, no counts from {odb}")
    return tally


def main():
    # Arguments are label=path pairs in stage order
    stages = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not stages:
        sys.exit("cell_growth: FAIL, no stages given")
    tallies = []
    for label, path in stages:
        if not os.path.exists(path):
            sys.exit(f"cell_growth: FAIL, {path} is missing")
        print(f"cell_growth: counting {label}", flush=True)
        tallies.append((label, count(path)))

    # Print counts, then what each stage added
    print("| Kind | " + " | ".join(label for label, _ in tallies) + " |")
    print("|---" * (len(tallies) + 1) + "|")
    for kind in KINDS + ["total"]:
        row = []
        for _, tally in tallies:
            value = sum(v for k, v in tally.items() if k not in ("fill",)) if kind == "total" else tally.get(kind, 0)
            row.append(f"{value:,}")
        print(f"| {kind} | " + " | ".join(row) + " |")


if __name__ == "__main__":
    main()
