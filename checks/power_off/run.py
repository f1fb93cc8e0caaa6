#!/usr/bin/env python3
"""Power-off proof on the top netlist: clamp structure and a four-state run
with the lane outputs unknown while VDDL is off"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bad  # noqa: E402
import clamps  # noqa: E402
import common  # noqa: E402
import netlist  # noqa: E402

PORTS = ("cmd_ready", "cpl_valid", "cpl_data", "reg_ack", "reg_rdata", "pwr_off_ack", "axir_arvalid",
         "axir_araddr", "axir_arid", "axir_arlen", "axir_arsize", "axir_arburst", "axir_rready",
         "axiw_awvalid", "axiw_awaddr", "axiw_awid", "axiw_awlen", "axiw_awsize", "axiw_awburst",
         "axiw_wvalid", "axiw_wdata", "axiw_wstrb", "axiw_wlast", "axiw_bready", "scan_out")


def state_elements(module, cells):
    """Flip-flops and latches of the top, with the name of their state net"""
    found = []
    for instance in module.instances:
        entry = cells.get(instance.cell)
        if entry and entry["kind"] in ("ff", "latch", "icg"):
            found.append((instance, entry["state"]))
    return found


def write_bench(folder, top, cells, outputs):
    elements = state_elements(top, cells)
    with open(os.path.join(folder, "flops.txt"), "w") as handle:
        for instance, _ in elements:
            handle.write(f"{netlist.plain(instance.name)} {instance.cell}\n")
    with open(os.path.join(folder, "flops.vh"), "w") as handle:
        handle.write(f"localparam int FLOPS = {len(elements)};\n")
        handle.write(f"wire [FLOPS-1:0] flop_state = {{\n")
        # most significant first, so bit i is line i of flops.txt
        references = [f"  dut.{netlist.reference(instance.name)}.{state}" for instance, state in reversed(elements)]
        handle.write(",\n".join(references) + "\n};\n")
    with open(os.path.join(folder, "lanes.vh"), "w") as handle:
        forces = []
        for number in sorted(outputs):
            for port in sorted(outputs[number]):
                for _, bit in outputs[number][port]:
                    if not bit.startswith("1'b"):
                        forces.append(f"dut.{netlist.reference(bit)}")
        handle.write("task automatic lanes_force();\n")
        handle.writelines(f"  force {target} = 1'bx;\n" for target in forces)
        handle.write("endtask\n\ntask automatic lanes_release();\n")
        handle.writelines(f"  release {target};\n" for target in forces)
        handle.write("endtask\n")
    return elements, len(forces)


def simulate(report, folder, arguments, models):
    binary = os.path.join(folder, "power_off.vvp")
    if arguments.lane_model == "rtl":
        lane = common.lane_rtl_model(report, folder)
        if not lane:
            return None
    else:
        lane = arguments.lane
    command = ["iverilog", "-g2012", "-DDCMP_FLOP_INIT=dcmp_power_off_tb.flop_init", "-o", binary,
               "-s", "dcmp_power_off_tb", "-I", folder, "-I", common.INCLUDE,
               os.path.join(common.HERE, "power_off_tb.sv"), models, arguments.top, lane]
    command += common.macro_models()
    if not common.compile_bench(report, "compile", command, os.path.join(folder, "compile.log")):
        return None
    status, text = common.run_bench(report, "simulation",
                                    ["vvp", "-n", binary, f"+case={arguments.case}", f"+limit={arguments.cycles}"],
                                    os.path.join(folder, "sim.log"), arguments.timeout)
    if text is None:
        return None
    if status != 0 or "DONE" not in text.split():
        tail = " ".join(line for line in text.splitlines()[-6:])
        report.fail(f"simulation: exit status {status}, no DONE line: {tail[-400:]}")
        if "WINDOW start" not in text:
            return None
    return text


def sim_items(report, text, elements):
    starts = dict(re.findall(r"^WINDOW start (\d+) \S+ cycle (\d+)", text, re.M))
    ends = {match[0]: match[1:] for match in
            re.findall(r"^WINDOW end (\d+) \S+ cycle (\d+) checks (\d+) descriptor_reads (\d+) data_reads (\d+)"
                       r" write_beats (\d+)", text, re.M)}
    for number, label in (("1", "with a command and register reads"), ("2", "with rst_n alone")):
        if number not in starts or number not in ends or int(ends[number][1]) == 0:
            report.fail(f"power-off window {number} {label}: the lanes were never off with checks running")
        else:
            report.add(True, f"power-off window {number} {label}: cycles {starts[number]} to {ends[number][0]}, "
                             f"{ends[number][1]} check points")
    window = ends.get("1", ("0", "0", "0", "0", "0"))

    # top outputs
    unknown_ports = {}
    for name, time in re.findall(r"^XPORT (\S+) (\S+)", text, re.M):
        unknown_ports.setdefault(name, time)
    for name in PORTS:
        if name in unknown_ports:
            report.fail(f"port {name}: unknown at {unknown_ports[name]} ps with the lanes off")
        else:
            report.add(True, f"port {name}: known with the lanes off")

    # flip-flops by unit
    unknown = {}
    for index, time in re.findall(r"^XFLOP (\d+) (\S+)", text, re.M):
        unknown[int(index)] = time
    units = {}
    for index, (instance, _) in enumerate(elements):
        units.setdefault(common.flop_unit(netlist.plain(instance.name)), []).append(index)
    for unit in sorted(units):
        bad = [index for index in units[unit] if index in unknown]
        if bad:
            names = ", ".join(f"{netlist.plain(elements[index][0].name)} at {unknown[index]} ps" for index in bad[:8])
            report.fail(f"flops {unit}: {len(bad)} of {len(units[unit])} unknown with the lanes off: {names}"
                        + (" ..." if len(bad) > 8 else ""))
        else:
            report.add(True, f"flops {unit}: {len(units[unit])} known with the lanes off")

    # register port and commands while off
    reads = re.findall(r"^REG off (\S+) (\S+) ack (\d)", text, re.M)
    bad = [f"{address}={data} ack {ack}" for address, data, ack in reads
           if ack != "1" or re.search(r"[xzXZ]", data)]
    status = [data for address, data, _ in reads if address == "08"]
    if len(reads) != 6 or bad:
        report.fail(f"register reads with the lanes off: {len(reads)} of 6 done, unknown or missing: {', '.join(bad)}")
    elif not status or int(status[0], 16) & 2:
        report.fail(f"register reads with the lanes off: STATUS {status} shows lanes_on")
    else:
        report.add(True, "register reads with the lanes off: " + ", ".join(f"{a}={d}" for a, d, _ in reads))
    accepted = re.search(r"^COMMAND 1 accepted in cycle (\d+) rail off", text, re.M)
    if accepted and int(window[2]) > 0:
        report.add(True, f"command with the lanes off: accepted in cycle {accepted.group(1)}, "
                         f"{window[2]} descriptor reads while off")
    else:
        report.fail(f"command with the lanes off: accepted {bool(accepted)}, {window[2]} descriptor reads")

    # traffic around the window
    for step in ("traffic", "drain", "power-up", "idle-drain", "reset-while-off", "power-up-after-reset"):
        match = re.search(rf"^STEP {step} (PASS|FAIL): (.*)$", text, re.M)
        if match:
            report.add(match.group(1) == "PASS", f"handshake {step}: {match.group(2)}")
        else:
            report.fail(f"handshake {step}: not reached")
    traffic = re.search(r"^TRAFFIC completions (\d+) of (\d+) errors (\d+) memory_mismatches (\d+)"
                        r" write_beats (\d+) cycles (\d+)", text, re.M)
    if not traffic:
        report.fail("traffic after power-up: the run did not finish")
    else:
        done, wanted, errors, mismatches, beats, cycles = (int(value) for value in traffic.groups())
        report.add(done == wanted and errors == 0 and mismatches == 0,
                   f"traffic after power-up: {done} of {wanted} completions, {errors} wrong, "
                   f"{mismatches} bytes differ from the model, {beats} write beats in {cycles} cycles")


def prove(report, arguments, folder):
    if not (common.need_tools(report, "iverilog", "vvp", "yosys")
            and common.need_files(report, arguments.top, arguments.lane)):
        return []
    models, table = common.cell_models(report, folder, [arguments.top, arguments.lane])
    if not models:
        return []
    with open(table) as handle:
        cells = json.load(handle)

    try:
        items, outputs = clamps.check(arguments.top, arguments.lane, table)
        top = netlist.read(arguments.top)["dcmp"]
    except (netlist.NetlistError, KeyError) as error:
        report.fail(f"netlist: {error}")
        return []
    for passed, text in items:
        report.add(passed, text)
    if arguments.structure_only:
        return []

    elements, forced = write_bench(folder, top, cells, outputs)
    text = simulate(report, folder, arguments, models)
    if text is not None:
        sim_items(report, text, elements)
    return [f"{len(elements)} top flip-flops and latches checked, {forced} lane output nets forced unknown, "
            f"lanes simulated from their {arguments.lane_model}"]


def proof_failures(arguments, name, folder):
    """FAIL lines of the proof on a bad copy, which writes its own result"""
    proof = common.Report(name, folder)
    prove(proof, arguments, proof.folder)
    proof.finish()
    return [line for passed, line in proof.items if not passed]


def main():
    parser = common.netlist_options(__doc__)
    parser.add_argument("--case", default="tests/cases/power/")
    parser.add_argument("--cycles", type=int, default=40000, help="cycle limit of the run")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the run")
    parser.add_argument("--lane-model", choices=("rtl", "netlist"), default="rtl",
                        help="lanes in the run: their RTL (fast) or their netlist")
    parser.add_argument("--structure-only", action="store_true")
    parser.add_argument("--bad", action="store_true", help="prove a copy of the top with one clamp bypassed")
    arguments = common.parse_options(parser)
    folder = arguments.out

    if not arguments.bad:
        report = common.Report("check-power-off", folder)
        notes = prove(report, arguments, folder)
        return report.finish(notes)

    # The bad input passes only if the proof fails on it, naming the output.
    report = common.Report("check-power-off-bad", folder)
    if not common.need_files(report, arguments.top):
        return report.finish()
    copy = os.path.join(folder, "dcmp_bypassed.v")
    try:
        output, clamp = bad.bypass_clamp(arguments.top, copy)
    except netlist.NetlistError as error:
        report.fail(f"bad input: {error}")
        return report.finish()
    report.add(True, f"bad input: the clamp {clamp} of {output} bypassed in {os.path.relpath(copy, common.ROOT)}")
    arguments.top_good = arguments.top
    arguments.top = copy
    failures = proof_failures(arguments, "power-off proof on the bad input", os.path.join(folder, "proof"))
    structure = [line for line in failures if line.startswith(f"FAIL clamp {output}:")]
    report.add(bool(structure), f"bad input: the clamp check {'names' if structure else 'misses'} {output}")
    unknown = [line for line in failures if line.startswith(("FAIL flops", "FAIL port"))]
    report.add(bool(unknown), f"bad input: the run finds {len(unknown)} unit(s) or port(s) unknown with the lanes off"
               + (f", first {unknown[0][5:200]}" if unknown else ""))

    # a second copy for the enable check alone
    copy = os.path.join(folder, "dcmp_enable_moved.v")
    try:
        clamp, source = bad.move_enable(arguments.top_good, copy)
    except netlist.NetlistError as error:
        report.fail(f"bad input: {error}")
        return report.finish()
    report.add(True, f"bad input: the enable of {clamp} driven by {source} in {os.path.relpath(copy, common.ROOT)}")
    arguments.top = copy
    arguments.structure_only = True
    failures = proof_failures(arguments, "clamp check on the moved enable", os.path.join(folder, "enable"))
    lane = bad.ENABLE_LANE[len("u_lane"):]
    caught = [line for line in failures if line.startswith(f"FAIL clamp enable lane {lane}:") and source in line]
    report.add(bool(caught), f"bad input: the enable check {'names' if caught else 'misses'} {source} "
                             f"on lane {lane}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
