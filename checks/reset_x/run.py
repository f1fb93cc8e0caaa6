#!/usr/bin/env python3
"""Four-state reset runs of the lane and top netlists: no control output unknown
after reset"""

import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "power_off"))
import clamps  # noqa: E402
import common  # noqa: E402
import netlist  # noqa: E402

# control outputs must be known after release, and the low ones low in reset
TOP_LOW = ("cmd_ready", "cpl_valid", "axir_arvalid", "axir_rready", "axiw_awvalid", "axiw_wvalid",
           "axiw_bready", "pwr_off_ack", "reg_ack")
TOP_CONTROL = ("cmd_ready", "cpl_valid", "pwr_off_ack", "axir_arvalid", "axir_rready", "axiw_awvalid",
               "axiw_wvalid", "axiw_wlast", "axiw_bready", "reg_ack")
LANE_CONTROL = ("src_free", "src_credit", "line_valid", "line_last", "done_valid", "flush_ack")

# data outputs with the qualifier under which they must be known
TOP_DATA = {
    "cpl_data": "cpl_valid",
    "reg_rdata": None,
    "axir_araddr": "axir_arvalid",
    "axir_arid": "axir_arvalid",
    "axir_arlen": "axir_arvalid",
    "axir_arsize": "axir_arvalid",
    "axir_arburst": "axir_arvalid",
    "axiw_awaddr": "axiw_awvalid",
    "axiw_awid": "axiw_awvalid",
    "axiw_awlen": "axiw_awvalid",
    "axiw_awsize": "axiw_awvalid",
    "axiw_awburst": "axiw_awvalid",
    "axiw_wdata": "axiw_wvalid",
    "axiw_wstrb": "axiw_wvalid",
    "scan_out": "scan_en",
}
LANE_DATA = {
    "line_data": "line_valid",
    "line_entry": "line_valid",
    "line_index": "line_valid",
    "done_entry": "done_valid",
    "done_status": "done_valid",
    "scan_out": "scan_en",
}

# the output whose flip-flop loses its input in the bad copies
BAD_PORTS = {"top": "pwr_off_ack", "lane": "done_valid"}


def simulate(report, level, folder, sources, top, timeout):
    binary = os.path.join(folder, f"{level}.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", top, "-I", HERE, "-I", common.INCLUDE]
    command += sources + common.macro_models()
    if not common.compile_bench(report, f"{level} compile", command, os.path.join(folder, f"{level}_compile.log")):
        return None
    status, text = common.run_bench(report, f"{level} simulation", ["vvp", "-n", binary],
                                    os.path.join(folder, f"{level}_sim.log"), timeout)
    if text is None:
        return None
    if status != 0 or "DONE" not in text.split():
        report.fail(f"{level} simulation: exit status {status}, no DONE line: "
                    + " ".join(text.splitlines()[-4:])[-400:])
        return None
    return text


def first(text, kind):
    found = {}
    for name, time in re.findall(rf"^{kind} (\S+) (?:\S+ )?(\S+)$", text, re.M):
        found.setdefault(name, time)
    return found


def level_items(report, level, text, low, control, data):
    cycles = re.search(r"^CHECKED (\d+)", text, re.M)
    cycles = int(cycles.group(1)) if cycles else 0
    if cycles == 0:
        report.fail(f"{level}: no cycle checked after reset")
        return
    not_low = first(text, "NOTLOW")
    unknown = first(text, "XCONTROL")
    for name in control:
        problems = []
        if name in low and name in not_low:
            problems.append(f"not low in reset at {not_low[name]} ps")
        if name in unknown:
            problems.append(f"unknown at {unknown[name]} ps after release")
        if problems:
            report.fail(f"{level} {name}: " + ", ".join(problems))
        else:
            report.add(True, f"{level} {name}: " + ("low in reset, " if name in low else "")
                       + f"known in the {cycles} cycles after release")
    unknown = first(text, "XDATA")
    idle = first(text, "XIDLE")
    for name, valid in data.items():
        if name in unknown:
            report.fail(f"{level} {name}: unknown at {unknown[name]} ps "
                        + (f"with {valid} not low" if valid else "(never allowed)"))
        elif name in idle:
            report.add(True, f"{level} {name}: unknown only while {valid} is low, which the interface allows")
        else:
            report.add(True, f"{level} {name}: known in the {cycles} cycles after release")


def register_item(report, text):
    read = re.search(r"^READ 00 (\S+)", text, re.M)
    if read and read.group(1).lower() == "44430001":
        report.add(True, "top register read in the first cfg_clk cycle after reset: ID 44430001")
    else:
        report.fail("top register read in the first cfg_clk cycle after reset: "
                    + (f"ID reads {read.group(1)}" if read else "no reg_ack"))


def float_flop(path, port, out_path, cells, blocks):
    """Copy of a netlist in which the flip-flop behind an output port loads a
    floating net, as if its reset and next-state logic were lost"""
    modules = netlist.read(path)
    module = next(iter(modules.values()))
    design = clamps.Design(module, cells, blocks)
    net = design.net(port)
    flop = None
    for _ in range(16):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            break
        instance = drivers[0][0]
        if design.kind(instance) == "ff":
            flop = instance
            break
        if not design.is_buffer(instance):
            break
        inputs = [pin for pin in instance.pins if cells[instance.cell]["pins"][pin] == "input"]
        net = design.net(instance.pins[inputs[0]][0])
    if flop is None:
        raise netlist.NetlistError(f"no flip-flop behind port {port} in {path}")
    with open(path) as handle:
        text, count = netlist.reconnect(handle.read(), flop, "D", "dcmp_bad_floating")
    if count != 1:
        raise netlist.NetlistError(f"{netlist.plain(flop.name)} has no D pin")
    text = text.replace(";\n", ";\n wire dcmp_bad_floating;\n", 1)
    with open(out_path, "w") as handle:
        handle.write(text)
    return netlist.plain(flop.name)


def check(report, arguments, folder):
    if not (common.need_tools(report, "iverilog", "vvp")
            and common.need_files(report, arguments.top, arguments.lane)):
        return
    models, _ = common.cell_models(report, folder, [arguments.top, arguments.lane])
    if not models:
        return
    text = simulate(report, "lane", folder, [os.path.join(HERE, "reset_lane_tb.sv"), models, arguments.lane],
                    "dcmp_reset_lane_tb", arguments.timeout)
    if text is not None:
        level_items(report, "lane", text, (), LANE_CONTROL, LANE_DATA)
    text = simulate(report, "top", folder,
                    [os.path.join(HERE, "reset_top_tb.sv"), models, arguments.top, arguments.lane],
                    "dcmp_reset_top_tb", arguments.timeout)
    if text is not None:
        level_items(report, "top", text, TOP_LOW, TOP_CONTROL, TOP_DATA)
        register_item(report, text)


def main():
    parser = common.netlist_options(__doc__)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--bad", action="store_true", help="check copies with one output flop floating")
    arguments = common.parse_options(parser)
    folder = arguments.out

    if not arguments.bad:
        report = common.Report("check-reset-x", folder)
        check(report, arguments, folder)
        return report.finish()

    # Each level's bad copy must fail on exactly the output that was broken.
    report = common.Report("check-reset-x-bad", folder)
    if not (common.need_tools(report, "iverilog", "vvp")
            and common.need_files(report, arguments.top, arguments.lane)):
        return report.finish()
    models, table = common.cell_models(report, folder, [arguments.top, arguments.lane])
    if not models:
        return report.finish()
    with open(table) as handle:
        cells = json.load(handle)
    try:
        lane_modules = netlist.read(arguments.lane)
        blocks = dict(common.macro_blocks(), dcmp_lane=lane_modules["dcmp_lane"])
        copies = {}
        for level, source in (("lane", arguments.lane), ("top", arguments.top)):
            copies[level] = os.path.join(folder, f"{level}_floating.v")
            flop = float_flop(source, BAD_PORTS[level], copies[level], cells, blocks)
            report.add(True, f"bad input: {level} flip-flop {flop} behind {BAD_PORTS[level]} loads a floating net")
    except (netlist.NetlistError, KeyError, ValueError) as error:
        report.fail(f"bad input: {error}")
        return report.finish()

    for level, lane, top in (("lane", copies["lane"], None), ("top", arguments.lane, copies["top"])):
        proof = common.Report(f"reset run on the bad {level}", os.path.join(folder, level))
        sources = ([os.path.join(HERE, "reset_lane_tb.sv"), models, lane] if level == "lane" else
                   [os.path.join(HERE, "reset_top_tb.sv"), models, top, lane])
        text = simulate(proof, level, proof.folder, sources, f"dcmp_reset_{level}_tb", arguments.timeout)
        if text is not None:
            if level == "lane":
                level_items(proof, level, text, (), LANE_CONTROL, LANE_DATA)
            else:
                level_items(proof, level, text, TOP_LOW, TOP_CONTROL, TOP_DATA)
        proof.finish()
        caught = [line for passed, line in proof.items if not passed and line.startswith(f"FAIL {level} {BAD_PORTS[level]}:")]
        report.add(bool(caught), f"bad input: the {level} run " + (f"reports {caught[0][5:]}" if caught
                                                                  else f"misses {BAD_PORTS[level]}"))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
