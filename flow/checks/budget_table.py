#!/usr/bin/env python3
"""Slice port budgets against flat timing"""

import argparse
import csv
import fnmatch
import math
import sys
import tomllib
from pathlib import Path

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
GROUPS = [
    "cmd_*", "reset", "north_wr_valid", "north_wr_data", "north_rd_ready", "north_rd_data",
    "south_in_data", "south_in_valid", "south_out_data", "scan_in", "scan_out",
]
GROUP_TITLES = {
    "cmd_*": "``cmd_*``",
    "reset": "``reset``",
    "north_wr_valid": "``north_wr_valid``",
    "north_wr_data": "``north_wr_data``",
    "north_rd_ready": "``north_rd_ready``",
    "north_rd_data": "``north_rd_data`` (out)",
    "south_in_data": "``south_in_data``",
    "south_in_valid": "``south_in_valid``",
    "south_out_data": "``south_out_data`` (out)",
    "scan_in": "``scan_en``, ``test_mode``, ``scan_in``",
    "scan_out": "``scan_out`` (out)",
}

# Ports that each mode's SDC holds by case analysis
HELD = {"func": {"scan_en", "test_mode"}, "shift": {"scan_en", "test_mode"}}


class Failure(Exception):
    pass


def say(text):
    print(f"budget_table: {text}", flush=True)


def load_toml(root, name):
    path = root / name
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    included = data.pop("include", None)
    if included:
        for key, value in load_toml(root, included).items():
            if isinstance(value, list) and isinstance(data.get(key), list):
                data[key] = value + data[key]
            elif isinstance(value, dict) and isinstance(data.get(key), dict):
                data[key] = {**value, **data[key]}
            else:
                data.setdefault(key, value)
    return data


def budget(ports, mode, port, key):
    """The pair (min, max) in ps from the last named entry that matches, else "*"."""
    found = None
    for entry in ports:
        if mode not in entry.get("modes", [mode]) or key not in entry:
            continue
        if entry["name"] == "*" and found is None:
            found = entry[key]
        elif entry["name"] != "*" and fnmatch.fnmatchcase(port, entry["name"]):
            found = entry[key]
    if found is None:
        raise Failure(f"no [[timing.port]] gives {key} for {port} in {mode} mode")
    return 1000.0 * found[0], 1000.0 * found[1]


def uncertainty(clocks, mode):
    """The pair (hold, setup) in ps of clk in the mode."""
    for entry in clocks:
        if mode in entry.get("modes", [mode]) and fnmatch.fnmatchcase("clk", entry["name"]):
            return 1000.0 * entry["uncertainty_ns"][0], 1000.0 * entry["uncertainty_ns"][1]
    raise Failure(f"no [[timing.clock]] for clk in {mode} mode")


def number(text):
    return float(text) if text not in ("", None) else None


def read_session(folder, mode, corner):
    path = folder / f"{mode}_{corner}.ports.tsv"
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not rows:
        raise Failure(f"{path} holds no ports")
    measured = {}
    for line, row in enumerate(rows, start=2):
        try:
            measured[(row["instance"], row["port"])] = {
                "group": row["group"],
                "direction": row["direction"],
                "setup": number(row["setup_slack"]),
                "hold": number(row["hold_slack"]),
                "arrival_late": number(row["arrival_late"]),
                "arrival_early": number(row["arrival_early"]),
                "required_late": number(row["required_late"]),
                "required_early": number(row["required_early"]),
                "period": float(row["period"]),
                "mean": float(row["mean"]),
            }
        except (KeyError, ValueError) as error:
            raise Failure(f"{path} line {line} is not a port row: {error}")
    say(f"read {len(measured)} ports from {path}")
    return measured


def seen(entry, side, hold_margin, setup_margin):
    """The port's figure in budget terms: input arrival or output external delay, in ps."""
    mean = entry["mean"]
    if entry["direction"] == "input":
        value = entry["arrival_late"] if side == "late" else entry["arrival_early"]
        return None if value is None else value - mean
    if side == "late":
        required = entry["required_late"]
        return None if required is None else entry["period"] + mean - setup_margin - required
    required = entry["required_early"]
    return None if required is None else mean + hold_margin - required


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[2])
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat run's port tables")
    parser.add_argument("--rst", type=Path, help="write the table fragment here")
    parser.add_argument("--source", default="placed databases, estimated parasitics",
                        help="what the flat run read, for the fragment's caption")
    parser.add_argument("--min-margin", type=float, default=0.0, help="least margin in ps")
    args = parser.parse_args()

    configuration = load_toml(args.root, "signoff/rs_slice.toml")
    ports = configuration.get("timing", {}).get("port", [])
    clocks = configuration.get("timing", {}).get("clock", [])
    if not ports or not clocks:
        raise Failure("signoff/rs_slice.toml gives no [[timing.port]] or [[timing.clock]]")

    tables = {}
    misses = []
    worst = math.inf
    for mode in ("func", "shift"):
        hold_margin, setup_margin = uncertainty(clocks, mode)
        late_run = read_session(args.flat, mode, "ss")
        early_run = read_session(args.flat, mode, "ff")
        if set(late_run) != set(early_run):
            raise Failure(f"the {mode} mode's SS and FF runs measured different ports")
        groups = {}
        for (instance, port), late_entry in sorted(late_run.items()):
            early_entry = early_run[(instance, port)]
            group = late_entry["group"]
            if group not in GROUPS or instance not in SLICES:
                raise Failure(f"unknown group {group} or instance {instance} for {port}")
            key = "output_ns" if late_entry["direction"] == "output" else "input_ns"
            low, high = budget(ports, mode, port, key)
            late = seen(late_entry, "late", hold_margin, setup_margin)
            early = seen(early_entry, "early", hold_margin, setup_margin)
            cell = groups.setdefault(group, {"budget": set(), "contexts": {}})
            cell["budget"].add((low, high))
            context = cell["contexts"].setdefault(instance, {
                "late": None, "early": None, "setup": None, "hold": None, "held": 0, "ports": 0})
            context["ports"] += 1
            if port in HELD[mode]:
                context["held"] += 1
                continue
            if late is None and early is None:
                raise Failure(f"{instance}/{port} has no timed path in {mode} mode")
            if late is None or early is None:
                raise Failure(f"{instance}/{port} is timed at one corner only in {mode} mode")
            for name, value, pick in (("late", late, max), ("early", early, min),
                                      ("setup", late_entry["setup"], min), ("hold", early_entry["hold"], min)):
                if value is not None:
                    context[name] = value if context[name] is None else pick(context[name], value)
            for margin, text in ((high - late, f"arrives {late:.1f} ps, after its maximum {high:.0f}"),
                                 (early - low, f"arrives {early:.1f} ps, before its minimum {low:.0f}")):
                worst = min(worst, margin)
                if margin < args.min_margin:
                    misses.append((margin, f"{mode} {instance}/{port} {text}"))
        tables[mode] = groups

    # Print and write the table
    lines = []
    for mode in ("func", "shift"):
        say(f"{mode} mode: budget, then late at SS and early at FF in each context, "
            "with the worst setup and hold slack (ps)")
        header = f"{'group':<15} {'bound':<5} {'budget':>14}" + "".join(f" {name:>18}" for name in SLICES)
        say(header)
        rows = []
        for group in GROUPS:
            if group not in tables[mode]:
                raise Failure(f"no port of group {group} in {mode} mode")
            cell = tables[mode][group]
            budgets = sorted(cell["budget"])
            for bound, side, slack in (("max", "late", "setup"), ("min", "early", "hold")):
                values = sorted({b[1] if bound == "max" else b[0] for b in budgets})
                limit = " / ".join(f"{value:.0f}" for value in values)
                figures = []
                for instance in SLICES:
                    context = cell["contexts"].get(instance)
                    if context is None:
                        raise Failure(f"no {group} port of {instance} in {mode} mode")
                    if context[side] is None:
                        figures.append("held")
                    else:
                        figures.append(f"{context[side]:.1f} ({context[slack]:.1f})")
                say(f"{group:<15} {bound:<5} {limit:>14}" + "".join(f" {text:>18}" for text in figures))
                rows.append((GROUP_TITLES[group], f"{bound} ({'SS' if bound == 'max' else 'FF'})", limit, figures))
        lines.append((mode, rows))

    if args.rst:
        write_rst(args.rst, lines, args.source)
        say(f"wrote {args.rst}")

    if worst == math.inf:
        raise Failure("no port was timed")
    say(f"FIGURE budget_margin_ps {worst:.1f}")
    if misses:
        misses.sort()
        for margin, text in misses[:10]:
            say(f"miss {margin:.1f} ps: {text}")
        raise Failure(f"{len(misses)} port timings outside their budgets, worst {misses[0][1]}")
    say("PASS")


def write_rst(path, lines, source):
    out = [
        ".. Generated by flow/checks/budget_table.py from the flat timing run's port tables.",
        "   Edit the generator or rerun it, not this file.",
        "",
        f"These tables were measured by flat timing of the engine from {source}. "
        "Each context gives the latest time seen at the slice pin at SS (an input's arrival, "
        "or the time that the engine needs after an output) or the earliest at FF, both from "
        "the mean clock arrival, and the worst setup or hold slack through the port group in "
        "parentheses. A held port is set by case analysis in the mode.",
        "",
    ]
    for mode, rows in lines:
        out += [
            f".. list-table:: Budgets against flat timing, {'functional' if mode == 'func' else 'scan shift'} mode (ps)",
            "   :header-rows: 1",
            "",
            "   * - Port group",
            "     - Bound",
            "     - Budget",
        ]
        out += [f"     - ``{name}``" for name in SLICES]
        for title, bound, limit, figures in rows:
            out += [f"   * - {title}", f"     - {bound}", f"     - {limit}"]
            out += [f"     - {figure}" for figure in figures]
        out.append("")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        say(f"FAIL: {error}")
        sys.exit(1)
