#!/usr/bin/env python3
"""The top-level testbench on the design built with six lanes"""

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "power_off"))
import common  # noqa: E402

ROOT = common.ROOT
LANES = 6
PERIOD_NS = 1.0667

# The throughput runs are left out: their bounds are those of eight lanes.
RUNS = ("rules", "fence", "errors", "stalls", "offsets", "cancel", "power", "resets", "regs")

# edits that turn the bench's copy into a six-lane one, each made exactly once
EDITS = {
    "tb/dcmp_tb_pkg.sv": [("localparam int LANES = 8;", f"localparam int LANES = {LANES};")],
    "tb/dcmp_tb.sv": [("  dcmp dut (", f"  dcmp #(.NUM_LANES({LANES})) dut (")],
}


def bench_sources(report, design, folder):
    """Copies of the bench files with the lane count changed"""
    os.makedirs(folder, exist_ok=True)
    sources = []
    for name in design["bench"]["files"]:
        with open(os.path.join(ROOT, name)) as handle:
            text = handle.read()
        for old, new in EDITS.get(name, []):
            count = text.count(old)
            if count != 1:
                report.fail(f"bench copy: '{old}' found {count} times in {name}, expected once")
                return None
            text = text.replace(old, new)
        path = os.path.join(folder, os.path.basename(name))
        with open(path, "w") as handle:
            handle.write(text)
        sources.append(path)
    return sources


def build(report, design, rtl_root, folder):
    sources = bench_sources(report, design, os.path.join(folder, "src"))
    if sources is None:
        return None
    missing = [name for name in design["files"] if not os.path.isfile(os.path.join(rtl_root, name))]
    if missing:
        report.fail("RTL files missing under " + rtl_root + ": " + " ".join(missing))
        return None
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "4", "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
               "-Mdir", os.path.join(folder, "obj"), "-o", "bench", os.path.join(HERE, "cells.sv")]
    command += common.macro_models()
    command += [os.path.join(rtl_root, name) for name in design["files"]]
    command += sources
    log = os.path.join(folder, "build.log")
    if not common.compile_bench(report, f"build with NUM_LANES {LANES}", command, log):
        return None
    binary = os.path.join(folder, "obj", "bench")
    if not os.path.isfile(binary):
        report.fail(f"build with NUM_LANES {LANES}: no binary in {os.path.relpath(binary, ROOT)}")
        return None
    report.add(True, f"build with NUM_LANES {LANES}: bench copy with LANES {LANES}")
    return binary


def run(report, binary, name, folder, timeout):
    log = os.path.join(folder, f"run_{name}.log")
    status, text = common.run_bench(report, f"run {name}", [binary, "+verilator+seed+1", f"+test={name}",
                                                           f"+period_ns={PERIOD_NS}"], log, timeout)
    if text is None:
        return
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    cycles = re.search(r"^FIGURE cycles (\d+)", text, re.M)
    problems = [line for line in lines if line.startswith(("ERROR", "watchdog"))]
    if status == 0 and verdicts == ["BENCH PASS"] and cycles and not problems:
        report.add(True, f"run {name}: BENCH PASS in {cycles.group(1)} cycles")
    elif verdicts or problems:
        report.fail(f"run {name}: " + ("; ".join(problems[:3]) or verdicts[-1]))
    else:
        report.fail(f"run {name}: exit status {status} and no BENCH line, log in {os.path.relpath(log, ROOT)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the design's rtl/ (default: this tree)")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs of the bench")
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.out)
    report = common.Report(f"check-lanes{LANES}", folder)

    with open(os.path.join(ROOT, "designs", "dcmp.json")) as handle:
        design = json.load(handle)
    if common.need_tools(report, "verilator"):
        binary = build(report, design, os.path.abspath(arguments.rtl_root), folder)
        if binary is not None:
            for name in arguments.runs:
                if not os.path.isdir(os.path.join(ROOT, "tests", "cases", name)):
                    report.fail(f"run {name}: no case in tests/cases")
                    continue
                run(report, binary, name, folder, arguments.timeout)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
