#!/usr/bin/env python3
"""Flat timing of dcmp with its lanes, one sta session per corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(os.path.abspath(__file__)).parent
ROOT = HERE.parent.parent
CORNERS = ("slow", "typical", "fast")


def shown(path):
    path = os.path.abspath(path)
    if path.startswith(str(ROOT) + os.sep):
        return os.path.relpath(path, ROOT)
    return path


def drop_instance(netlist, name, out):
    """Copy a netlist without one instance, to time a broken design."""
    text = Path(netlist).read_text()
    escaped = re.escape(name)
    pattern = re.compile(r"^[ \t]*\S+[ \t]+\\?" + escaped + r"[ \t]*\(.*?\);[ \t]*\n", re.M | re.S)
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        raise SystemExit(f"flat timing: instance {name} is not in {shown(netlist)}")
    out.write_text(text)


def read_results(path):
    figures, problems, ended = [], [], False
    if not path.exists():
        return figures, problems, ended
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=1)
        if not words:
            continue
        if words[0] == "figures":
            mode, corner, *numbers = line.split()[1:]
            figures.append((mode, corner, *map(float, numbers)))
        elif words[0] == "problem":
            problems.append(words[1])
        elif words[0] == "end":
            ended = True
    return figures, problems, ended


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--modes", default="func lanes_off shift")
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slow-liberty", required=True)
    parser.add_argument("--typical-liberty", required=True)
    parser.add_argument("--fast-liberty", required=True)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--signoff-sdc", required=True)
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--clock-tree-built", default="1", choices=["0", "1"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--drop-instance", help="time the top netlist without this instance")
    args = parser.parse_args()

    modes = args.modes.split()
    corners = args.corners.split()
    liberty = {"slow": args.slow_liberty.split(), "typical": args.typical_liberty.split(),
               "fast": args.fast_liberty.split()}
    args.out.mkdir(parents=True, exist_ok=True)
    for pattern in ("summary.txt", "*.results", "*.rpt", "unannotated_*.txt", "unconstrained_*.txt",
                    *(f"{corner}.log" for corner in CORNERS)):
        for old in args.out.glob(pattern):
            old.unlink()
    problems = []

    # Inputs
    needed = [args.lane_netlist, args.lane_spef, args.top_netlist, args.top_spef, args.signoff_sdc]
    needed += args.sram_liberty.split()
    needed += [ROOT / "constraints" / "dcmp" / f"{mode}.sdc" for mode in modes]
    for corner in corners:
        if corner not in liberty:
            problems.append(f"unknown corner {corner}")
        elif not liberty[corner]:
            problems.append(f"no Liberty given for the {corner} corner")
        else:
            needed += liberty[corner]
    for path in needed:
        if not Path(path).is_file():
            problems.append(f"missing file {shown(path)}")
    if not shutil.which("sta"):
        problems.append("sta is not on the PATH")
    if not modes or not corners:
        problems.append("no mode or no corner to time")

    top_netlist = args.top_netlist
    if args.drop_instance and not problems:
        top_netlist = args.out / f"dcmp_without_{args.drop_instance.replace('.', '_')}.v"
        drop_instance(args.top_netlist, args.drop_instance, top_netlist)

    # One session per corner, at most jobs at a time
    runs = {}
    if not problems:
        pending = list(corners)
        running = {}
        while pending or running:
            while pending and len(running) < args.jobs:
                corner = pending.pop(0)
                env = dict(os.environ,
                           DCMP_ROOT=str(ROOT),
                           FLAT_CORNER=corner,
                           FLAT_OUT=str(args.out.resolve()),
                           FLAT_MODES=" ".join(modes),
                           FLAT_LIBERTY=" ".join(liberty[corner]),
                           FLAT_SRAM_LIBERTY=args.sram_liberty,
                           FLAT_LANE_NETLIST=str(Path(args.lane_netlist).resolve()),
                           FLAT_LANE_SPEF=str(Path(args.lane_spef).resolve()),
                           FLAT_TOP_NETLIST=str(Path(top_netlist).resolve()),
                           FLAT_TOP_SPEF=str(Path(args.top_spef).resolve()),
                           FLAT_UNANNOTATED_LIMIT=str(args.unannotated_limit),
                           FLAT_CLOCK_TREE_BUILT=args.clock_tree_built,
                           SIGNOFF_SDC_HELPER=str(Path(args.signoff_sdc).resolve()))
                log = open(args.out / f"{corner}.log", "w")
                print(f"flat timing: {corner} corner, modes {' '.join(modes)}, log in {shown(log.name)}")
                process = subprocess.Popen(["sta", "-no_init", "-exit", str(HERE / "flat_timing.tcl")],
                                           env=env, stdout=log, stderr=subprocess.STDOUT)
                running[corner] = (process, log, time.time())
            time.sleep(2)
            for corner, (process, log, started) in list(running.items()):
                if process.poll() is not None:
                    log.close()
                    runs[corner] = (process.returncode, time.time() - started)
                    del running[corner]

    # Results of each session
    figures = []
    for corner in corners:
        if corner not in runs:
            continue
        status, seconds = runs[corner]
        found, reported, ended = read_results(args.out / f"{corner}.results")
        figures += found
        problems += reported
        log = args.out / f"{corner}.log"
        errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
        problems += [f"{corner}: sta: {line}" for line in errors]
        if not ended:
            problems.append(f"{corner}: sta stopped before the end (exit {status}), see {shown(log)}")
        elif status != 0 and not reported:
            problems.append(f"{corner}: sta exit {status} without a reason, see {shown(log)}")
        timed = {entry[0] for entry in found}
        if ended and not reported:
            for mode in modes:
                if mode not in timed:
                    problems.append(f"{mode} {corner}: no figures")

    # Summary
    lines = ["Flat timing of dcmp with eight lanes (ps)", ""]
    lines.append(f"{'mode':<10} {'corner':<7} {'setup WNS':>10} {'setup TNS':>11} {'setup fails':>12}"
                 f" {'hold WNS':>9} {'hold fails':>11}")
    if not figures:
        lines.append("(no mode was timed)")
    order = {name: index for index, name in enumerate(modes)}
    for mode, corner, setup_wns, setup_tns, setup_count, hold_wns, hold_count in sorted(
            figures, key=lambda entry: (order.get(entry[0], 99), CORNERS.index(entry[1]))):
        lines.append(f"{mode:<10} {corner:<7} {setup_wns:>10.1f} {setup_tns:>11.1f} {int(setup_count):>12d}"
                     f" {hold_wns:>9.1f} {int(hold_count):>11d}")
    lines.append("")
    lines.append(f"Lane: {shown(args.lane_netlist)}, {shown(args.lane_spef)}")
    lines.append(f"Top: {shown(top_netlist)}, {shown(args.top_spef)}")
    if args.clock_tree_built == "1":
        lines.append("Clocks are propagated through the built tree.")
    else:
        lines.append("Clocks are ideal, as before the clock tree.")
    lines.append("The SRAM timing is from the typical-only fakeram Liberty at every corner.")
    if runs:
        lines.append("Run time: " + ", ".join(f"{corner} {runs[corner][1] / 60:.1f} min" for corner in runs))
    lines.append("")
    if problems:
        lines += [f"- {problem}" for problem in problems]
        lines.append("")
        lines.append(f"FAIL: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
    else:
        lines.append("PASS")
    summary = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(summary)
    print(summary, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
