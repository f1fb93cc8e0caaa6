"""Targets of the specification that sign-off does not judge, on the final
databases and the sign-off reports of both levels.

Usage: openroad -python -exit targets.py BUILD_DIR LANE_LIMITS
       openroad -python -exit targets.py --self-test
BUILD_DIR holds flow/ and signoff/ as make writes them, and LANE_LIMITS is
the lane's limits file, whose power.macro_mw is added to each SRAM.
"""

import csv
import json
import os
import re
import sys
import tomllib

import odb

SLVT_MAX_PCT = 35.0
LANE_UTILIZATION_PCT = 54.0
LANE_UTILIZATION_TOLERANCE = 1.0
MAX_CHANNEL_UM = 12.0
IR_LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25
SRAM_MW = {"fakeram_256x128": 2.4, "fakeram7_64x256": 2.8, "fakeram7_128x64": 1.2}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

failures = 0


def report(ok, item, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1


def need(path):
    if not os.path.isfile(path):
        print(f"FAIL missing input: {path}")
        sys.exit(1)
    return path


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, need(path))
    if db.getChip() is None:
        print(f"FAIL unreadable database: {path}")
        sys.exit(1)
    return db.getChip().getBlock()


def logic_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL):
            continue
        cells.append(inst)
    return cells


def slvt(level, block):
    cells = logic_cells(block)
    share = 100.0 * sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL")) / len(cells)
    report(share <= SLVT_MAX_PCT, f"{level} SLVT share", f"{share:.1f}% of {len(cells)} cells (at most {SLVT_MAX_PCT:.0f}%)")


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def utilization_ok(share):
    """The routed lane at the specification's 54%, within one point either side."""
    return abs(share - LANE_UTILIZATION_PCT) <= LANE_UTILIZATION_TOLERANCE


def lane_utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    # Cells, taps and macros count; fill and decap do not
    used = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(PHYSICAL[1:]))
    share = 100.0 * used / core_area
    report(utilization_ok(share), "lane utilization",
           f"{share:.1f}% of {core_area:.0f} um2 routed, cells, taps and macros "
           f"({LANE_UTILIZATION_PCT:.0f}% within {LANE_UTILIZATION_TOLERANCE:.0f} point wanted)")


def self_test():
    """The utilization rule on lane-route-5's routed lane (4,117.4 um2 of cells
    and taps and 4,726.2 um2 of macros in a 133.056 x 118.80 um core, 55.9%)
    must fail, and on 54.0% and 53.1% pass."""
    old_lane = 100.0 * (4117.4 + 4726.2) / (133.056 * 118.80)
    cases = [(old_lane, False), (54.0, True), (53.1, True), (52.9, False)]
    wrong = [share for share, expected in cases if utilization_ok(share) != expected]
    for share, expected in cases:
        print(f"self-test lane utilization {share:.2f}%: {'pass' if utilization_ok(share) else 'fail'}"
              f" (expected {'pass' if expected else 'fail'})")
    print("self-test " + ("FAILED" if wrong else "passed"))
    sys.exit(1 if wrong else 0)


def outline_and_channels(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    report(abs(ratio - 2.0) <= 0.02, "outline", f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, ratio {ratio:.3f}")
    lanes = sorted((inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
                   for inst in block.getInsts() if inst.getMaster().getName() == "dcmp_lane")
    if len(lanes) != 8:
        report(False, "lanes", f"{len(lanes)} dcmp_lane instances")
        return
    gaps = []
    for a in lanes:
        for b in lanes:
            same_row = a[1] == b[1]
            if same_row and b[0] > a[2]:
                gaps.append((b[0] - a[2]) / dbu)
    nearest = {}
    for a in lanes:
        right = [(b[0] - a[2]) / dbu for b in lanes if b[1] == a[1] and b[0] > a[2]]
        if right:
            nearest[a] = min(right)
    widest = max(nearest.values())
    report(widest <= MAX_CHANNEL_UM, "channels", f"widest channel between lanes of a row {widest:.2f} um (at most {MAX_CHANNEL_UM:.0f})")


def load_report(path):
    with open(need(path)) as handle:
        return json.load(handle)


def drops(level, report_json):
    """Drop of each supply net in percent, from the ir check's items."""
    check = report_json.get("checks", {}).get("ir")
    if check is None or not check.get("items"):
        report(False, f"{level} IR drop", "the sign-off report has no ir check")
        return {}
    found = {}
    for item in check["items"]:
        name, text = item.get("name", ""), item.get("text", "")
        # sign-off's own item on the pending list holds no drop
        if name == "pending/*":
            continue
        match = re.match(r"drop/(\w+)$", name)
        value = re.match(r"\s*([0-9.]+) %", text)
        if not match or not value:
            report(False, f"{level} IR drop", f"cannot read item {name}: {text}")
            continue
        found[match.group(1)] = float(value.group(1))
    return found


def ir_margin(lane, top):
    rails = {"VDD": [("top", top)], "VDDL": [("top", top), ("lane", lane)], "VSS": [("top", top), ("lane", lane)]}
    for rail, parts in rails.items():
        missing = [level for level, found in parts if rail not in found]
        if missing:
            report(False, f"IR {rail}", f"no drop figure at {', '.join(missing)}")
            continue
        total = sum(found[rail] for _, found in parts)
        scaled = total * LOAD_FACTOR
        detail = " + ".join(f"{level} {found[rail]:.3f}%" for level, found in parts)
        report(scaled <= IR_LIMIT_PCT, f"IR {rail} in func",
               f"{detail} = {total:.3f}% at the workload, {scaled:.3f}% at {LOAD_FACTOR} times "
               f"(at most {IR_LIMIT_PCT:.1f}%, margin {IR_LIMIT_PCT - scaled:.3f}%)")
    print("NOTE IR in lanes_off and shift: not measured; sign-off runs the drop at the func "
          "workload, and with the lanes off VDDL carries no current")


def sram_power(instances_path, limits_path):
    with open(need(limits_path), "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    seen = 0
    with open(need(instances_path)) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row.get("cell", "")
            if cell not in SRAM_MW:
                continue
            seen += 1
            power = float(row["total_w"]) * 1000.0 + added.get(cell, 0.0)
            report(power >= SRAM_MW[cell], f"SRAM power {row['instance']}",
                   f"{power:.3f} mW ({cell}, {added.get(cell, 0.0):.1f} mW added) against {SRAM_MW[cell]} mW")
    report(seen == 4, "SRAM instances", f"{seen} of 4 in the lane's power report")


def main():
    if sys.argv[1:2] == ["--self-test"]:
        self_test()
    build = sys.argv[1]
    flow = os.path.join(build, "flow")
    lane_odb = os.path.join(flow, "dcmp_lane/results/asap7/dcmp_lane/base/6_final.odb")
    top_odb = os.path.join(flow, "dcmp/results/asap7/dcmp/base/6_final.odb")

    lane = read_block(lane_odb)
    slvt("lane", lane)
    lane_utilization(lane)
    top = read_block(top_odb)
    slvt("top", top)
    outline_and_channels(top)

    signoff = os.path.join(build, "signoff")
    lane_report = load_report(os.path.join(signoff, "dcmp_lane/report.json"))
    top_report = load_report(os.path.join(signoff, "dcmp/report.json"))
    ir_margin(drops("lane", lane_report), drops("top", top_report))
    sram_power(os.path.join(signoff, "dcmp_lane/power/instances.tsv"), sys.argv[2])

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


main()
