#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CONTEXTS = "u_slice0 far R0, u_slice1 near R0, u_slice2 near MY, u_slice3 far MY"
MODES = {"func": "functional", "shift": "scan shift"}
SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]


class Failure(Exception):
    pass


def say(text):
    print(f"views_manifest: {text}", flush=True)


def slice_views(folder):
    views = [
        ("rs_slice.lef", "slice abstract (LEF), pins and obstructions of the routed slice"),
        ("rs_slice.gds", "slice layout (GDS) of the routed slice"),
        ("rs_slice.v", "slice gate netlist, scan chains and clock tree included"),
    ]
    for corner in ("ss", "tt", "ff"):
        views.append((f"rs_slice_{corner}.lib",
                      f"slice timing model (Liberty) at {corner.upper()}, written with that corner alone "
                      "and the clock port undriven, without derates"))
    for corner in ("ss", "tt", "ff"):
        views.append((f"rs_slice_{corner}.spef",
                      f"slice parasitics for {corner.upper()} (one ASAP7 rule set, so one extraction for every corner)"))
    for mode, title in MODES.items():
        views.append((f"rs_slice.{mode}.sdc", f"slice constraints, {title} mode, as committed (sources the sign-off SDC helper)"))
        views.append((f"rs_slice.{mode}.written.sdc",
                      f"slice constraints, {title} mode, as read on the routed slice, budgets resolved to a reference register"))
    return [(folder / name, what) for name, what in views]


def engine_views(folder, parasitics):
    views = [
        ("rs_engine.gds", "engine layout (GDS), the four slices merged"),
        ("rs_engine.lef", "engine abstract (LEF)"),
        ("rs_engine.v", "engine top gate netlist, instantiates rs_slice four times"),
        ("rs_slice.v", "slice gate netlist, the module that rs_engine.v instantiates"),
    ]
    for corner in ("ss", "ff"):
        views.append((f"rs_engine_{corner}.lib",
                      f"engine timing model (Liberty) at {corner.upper()}, written with that corner alone, the slices "
                      "as their own views and the clock ports undriven, without derates"))
    for corner in ("ss", "ff"):
        views.append((f"rs_engine_{corner}.spef", f"engine top parasitics for {corner.upper()}, {parasitics}"))
        for name in SLICES:
            views.append((f"{name}_{corner}.spef",
                          f"parasitics of {name} for {corner.upper()}, the slice's own (read_spef -path {name})"))
    for mode, title in MODES.items():
        views.append((f"rs_engine.{mode}.sdc", f"engine constraints, {title} mode, as committed (sources the sign-off SDC helper)"))
        views.append((f"rs_engine.{mode}.written.sdc",
                      f"engine constraints, {title} mode, as read on the engine, budgets resolved to a reference register"))
    for mode, corner in SESSIONS:
        session = f"flat timing, {MODES[mode]} mode at {corner.upper()}"
        check = "setup" if corner == "ss" else "hold"
        views.append((f"flat/{mode}_{corner}.log", f"{session}: verdict and worst slack of each port group in each context ({CONTEXTS})"))
        views.append((f"flat/{mode}_{corner}.{check}.rpt", f"{session}: worst {check} paths across both levels"))
        views.append((f"flat/{mode}_{corner}.ports.tsv", f"{session}: slack and arrival of every slice port in each context"))
    views.append(("flat/budget_table.rst", "slice port budgets against the flat timing of these views, each context"))
    views.append(("flat/budget_table.log", "budget table run: verdict and the ports outside their budgets"))
    return [(folder / name, what) for name, what in views]


# Files that the view steps leave beside the views
EXTRAS = {
    "rs_slice.spef": "slice parasitics as extracted, which the per-corner files repeat",
    "rs_slice.timing_views.sdc": "functional constraints as read for the slice's timing views, with the clock "
                                 "port undriven: not the slice's constraint set",
    ".clock": "slice registers' mean clock arrival from the clock pin at this corner, which the engine's tree "
              "balances against",
    ".annotation.txt": "flat timing: drivers without parasitics",
    ".check_setup.txt": "flat timing: unclocked and unconstrained items (empty when there are none)",
    ".setup.rpt": "flat timing: worst setup paths at this corner",
    ".hold.rpt": "flat timing: worst hold paths at this corner",
}


def extras(folders, listed):
    """Files in the view folders that are not listed views, with what each is."""
    found = []
    for folder in folders:
        if not folder.is_dir():
            continue
        for path in sorted(folder.rglob("*")):
            if not path.is_file() or path in listed:
                continue
            what = next((text for key, text in EXTRAS.items() if path.name.endswith(key)), "not a listed view")
            found.append((path, what))
    return found


def git(root, *words):
    try:
        result = subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"git {' '.join(words)} failed in {root}: {error}")
    return result.stdout.strip()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def shown(path, root):
    try:
        return str(path.absolute().relative_to(root.absolute()))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[2])
    parser.add_argument("--run", required=True, help="run name of the databases, as in runs/")
    parser.add_argument("--slice-views", type=Path, required=True)
    parser.add_argument("--engine-views", type=Path, required=True)
    parser.add_argument("--slice-db", type=Path, required=True)
    parser.add_argument("--engine-db", type=Path, required=True)
    parser.add_argument("--engine-spef", default="", help="the engine's extracted SPEF, empty for a placement estimate")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.run.strip():
        raise Failure("no run name")
    if args.out.exists():
        args.out.unlink()

    # Name the checkout
    commit = git(args.root, "rev-parse", "HEAD")
    describe = git(args.root, "describe", "--always", "--dirty")
    changed = git(args.root, "status", "--porcelain", "--untracked-files=no")
    state = "with local changes to tracked files" if changed else "clean"
    say(f"run {args.run}, commit {commit} ({describe}), checkout {state}")

    # Check every view
    if args.engine_spef:
        parasitics = f"extracted ({shown(Path(args.engine_spef), args.root)})"
    else:
        parasitics = "estimated from the placement, not extracted"
    views = [("rs_slice", path, what) for path, what in slice_views(args.slice_views)]
    views += [("rs_engine", path, what) for path, what in engine_views(args.engine_views, parasitics)]
    missing = []
    for level, path, what in views:
        if not path.is_file():
            missing.append(f"{shown(path, args.root)} is missing")
        elif path.stat().st_size == 0:
            missing.append(f"{shown(path, args.root)} is empty")
    for line in missing:
        say(f"missing: {line}")
    if missing:
        raise Failure(f"{len(missing)} of {len(views)} views missing or empty, no manifest written")
    say(f"all {len(views)} views present")

    # Write the manifest
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "# Avocet-ECE hand-off views",
        "# Generated by flow/checks/views_manifest.py; rerun make views, do not edit.",
        f"# run: {args.run}",
        f"# commit: {commit} ({describe}), checkout {state}",
        f"# written: {written}",
        f"# slice database: {shown(args.slice_db, args.root)}",
        f"# engine database: {shown(args.engine_db, args.root)}, parasitics {parasitics}",
        "#",
        "# level\tfile\tbytes\tsha256\tmodified\twhat",
    ]
    for level, path, what in views:
        say(f"hashing {shown(path, args.root)}")
        status = path.stat()
        modified = datetime.datetime.fromtimestamp(status.st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")
        lines.append("\t".join([level, shown(path, args.root), str(status.st_size), digest(path), modified, what]))
    others = extras([args.slice_views, args.engine_views], {path for level, path, what in views})
    if others:
        lines += ["#", "# Other files in the view folders, not checked", "# file\tbytes\twhat"]
        lines += [f"{shown(path, args.root)}\t{path.stat().st_size}\t{what}" for path, what in others]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    say(f"wrote {shown(args.out, args.root)} with {len(views)} views")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        say(f"FAIL: {error}")
        sys.exit(1)
