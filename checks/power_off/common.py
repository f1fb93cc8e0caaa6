# Helpers shared by the netlist checks: item report, tool runs, cell models

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
INCLUDE = os.path.join(ROOT, "checks", "include")


class Report:
    """PASS and FAIL lines, a summary and result.txt; any failure or a missing
    item makes the check fail"""

    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        self.items = []
        self.started = time.time()
        os.makedirs(folder, exist_ok=True)

    def add(self, passed, text):
        line = ("PASS " if passed else "FAIL ") + text
        self.items.append((passed, line))
        print(line, flush=True)

    def fail(self, text):
        self.add(False, text)

    def finish(self, notes=()):
        failed = sum(1 for passed, _ in self.items if not passed)
        verdict = "PASS" if self.items and not failed else "FAIL"
        summary = (f"{self.name}: {verdict}, {len(self.items) - failed} of {len(self.items)} items passed, "
                   f"{time.time() - self.started:.0f} s")
        print(summary)
        with open(os.path.join(self.folder, "result.txt"), "w") as handle:
            for _, line in self.items:
                handle.write(line + "\n")
            for note in notes:
                handle.write(note + "\n")
            handle.write(summary + "\n")
        return 0 if verdict == "PASS" else 1


def need_tools(report, *names):
    missing = [name for name in names if shutil.which(name) is None]
    for name in missing:
        report.fail(f"tool {name} not found")
    return not missing


def need_files(report, *paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        report.fail(f"input {os.path.relpath(path, ROOT)} not found")
    return not missing


def netlist_options(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--out", required=True, help="build folder")
    return parser


def parse_options(parser):
    """Options with the netlists and the build folder as absolute paths"""
    arguments = parser.parse_args()
    arguments.top = os.path.abspath(arguments.top)
    arguments.lane = os.path.abspath(arguments.lane)
    arguments.out = os.path.abspath(arguments.out)
    return arguments


def run(command, log, timeout):
    """Exit status, or None after the time-out"""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return None


def compile_bench(report, label, command, log):
    if run(command, log, 1200) != 0:
        with open(log) as handle:
            report.fail(f"{label}: " + " ".join(handle.read().split())[-600:])
        return False
    return True


def run_bench(report, label, command, log, timeout):
    """Exit status and output of a simulation, or None for both after the time-out"""
    status = run(command, log, timeout)
    if status is None:
        report.fail(f"{label}: no result within {timeout} s")
        return None, None
    with open(log, errors="replace") as handle:
        return status, handle.read()


def cell_models(report, folder, netlists):
    """Cell models for the netlists, built once per set of inputs"""
    out = os.path.join(folder, "cells.v")
    table = os.path.join(folder, "cells.json")
    log = os.path.join(folder, "cells.log")
    status = run([sys.executable, os.path.join(HERE, "cells.py"), "--out", out, "--json", table] + netlists,
                 log, 600)
    if status != 0:
        with open(log) as handle:
            report.fail("cell models: " + " ".join(handle.read().split())[-400:])
        return None, None
    return out, table


def macro_models():
    folder = os.path.join(ROOT, "rtl", "macros")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))


def macro_blocks():
    """Port directions of the SRAM macro models, as netlist modules"""
    blocks = {}
    for path in macro_models():
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
        module = netlist.Module(header.group(1))
        for direction, msb, lsb, name in re.findall(r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                                                    header.group(2)):
            module.port_order.append(name)
            module.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        blocks[module.name] = module
    return blocks


def lane_rtl_model(report, folder):
    """The lane RTL as plain Verilog for Icarus, which cannot read it directly.
    Every register starts at 0, and the SRAM macros stay instances so that the
    models in rtl/macros are used."""
    with open(os.path.join(ROOT, "designs", "dcmp_lane.json")) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    stubs = os.path.join(folder, "macro_stubs.sv")
    with open(stubs, "w") as handle:
        for path in macro_models():
            with open(path) as source:
                match = re.search(r"module\s+\w+\s*\(.*?\);", source.read(), re.S)
            handle.write("(* blackbox *)\n" + match.group(0) + "\nendmodule\n\n")
    out = os.path.join(folder, "lane_rtl.v")
    script = os.path.join(folder, "lane_rtl.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --top dcmp_lane {stubs} {' '.join(files)}\n"
                     "hierarchy -top dcmp_lane\nproc\nbwmuxmap\nopt_clean\nsetundef -zero -init\n"
                     f"write_verilog -noattr {out}\n")
    log = os.path.join(folder, "lane_rtl.log")
    if run(["yosys", "-q", "-s", script], log, 600) != 0 or not os.path.isfile(out):
        with open(log) as handle:
            report.fail("lane RTL model: " + " ".join(handle.read().split())[-400:])
        return None
    return out


def flop_unit(name):
    """Top-level unit of a flat instance name"""
    match = re.match(r"([ug]_[^./]*)[./]", name)
    return match.group(1) if match else "dcmp"
