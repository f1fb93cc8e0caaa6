"""Holds a placed level and its flow settings to the floorplan and scan targets.

Usage: openroad -python -exit check_floorplan.py LEVEL DATABASE CONFIG CHAINS
LEVEL is dcmp_lane or dcmp. Prints PASS or FAIL for each item and exits
non-zero on any failure or on anything it cannot read.
"""

import os
import re
import sys

import odb

# Judged on the placed lane, before the clock tree and hold repair add cells
LANE_UTILIZATION = 54.0
# The lane is sized so that it reaches 54% once routed (the tree, repair and
# hold buffers come after placement), so the placed lane reads about two
# points lower. The routed lane is held to 54% within one point by the
# targets check.
UTILIZATION_BELOW, UTILIZATION_ABOVE = 3.0, 2.0
ORIENTATIONS = {"R0", "MY", "MX", "R180"}
MAX_CHANNEL = 12.0
EXPECTED = {
    "dcmp_lane": {"top_layer": "M6", "chains": 2},
    "dcmp": {"top_layer": "M7", "chains": 4},
}

failures = 0


def report(ok, item, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    level, database, config_path, chains_path = sys.argv[1:5]
    if level not in EXPECTED:
        sys.exit(f"check_floorplan: unknown level {level}")
    expected = EXPECTED[level]
    for path in (database, config_path, chains_path):
        if not os.path.isfile(path):
            sys.exit(f"FAIL check_floorplan: cannot read {path}")
    settings = read_config(config_path)

    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    report(top_layer == expected["top_layer"], "routing layers",
           f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER', 'unset')}, "
           f"MAX_ROUTING_LAYER {top_layer or 'unset'} (target M1 to {expected['top_layer']})")
    tech = db.getTech()
    limit = tech.findLayer(expected["top_layer"]).getRoutingLevel()
    high = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > limit]
    report(not high, "pin layers", f"{len(high)} signal pins above {expected['top_layer']}")

    # Macros: orientation and halo
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(bool(macros), "macros present", f"{len(macros)} macros")
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    report(not wrong, "macro orientation", ", ".join(wrong) if wrong else f"all of {sorted(ORIENTATIONS)}")

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    report(halo_x > 0 and halo_y > 0, "halo setting",
           f"MACRO_ROWS_HALO_X {settings.get('MACRO_ROWS_HALO_X')}, MACRO_ROWS_HALO_Y {settings.get('MACRO_ROWS_HALO_Y')}")
    crowded = []
    for inst in macros:
        box = inst.getBBox()
        keep_out = (box.xMin() - halo_x + 1, box.yMin() - halo_y + 1, box.xMax() + halo_x - 1, box.yMax() + halo_y - 1)
        for row in block.getRows():
            rbox = row.getBBox()
            if rbox.xMin() < keep_out[2] and rbox.xMax() > keep_out[0] and rbox.yMin() < keep_out[3] and rbox.yMax() > keep_out[1]:
                crowded.append(f"row {row.getName()} in the halo of {inst.getName()}")
                break
    report(not crowded, "keep-outs", "; ".join(crowded[:5]) if crowded else f"no row within the halo of any of {len(macros)} macros")

    # Utilization: cells, taps and macros over the core
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * area / (core.dx() * core.dy())
    if level == "dcmp_lane":
        low, high_limit = LANE_UTILIZATION - UTILIZATION_BELOW, LANE_UTILIZATION + UTILIZATION_ABOVE
        report(low <= utilization <= high_limit, "utilization",
               f"{utilization:.1f}% (target {LANE_UTILIZATION:.0f}%, {low:.0f} to {high_limit:.0f} accepted)")
    else:
        print(f"INFO utilization: {utilization:.1f}%")

    # Pin sides
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if level == "dcmp_lane":
            side = "south"
        else:
            side = "north" if name.startswith("axi") else "west"
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        box = boxes[0]
        touches = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(), "west": box.xMin() == die.xMin()}
        if not touches[side]:
            misplaced.append(f"{name} not on the {side} edge")
    report(not misplaced, "pin sides", "; ".join(misplaced[:5]) if misplaced else
           ("every signal pin on the south edge" if level == "dcmp_lane" else "axi* on the north edge, the rest on the west"))

    # Top outline and channels
    if level == "dcmp":
        ratio = die.dx() / die.dy()
        report(abs(ratio - 2.0) <= 0.02, "outline", f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, ratio {ratio:.3f} (2:1 within 1%)")
        lanes = [inst.getBBox() for inst in macros if inst.getMaster().getName() == "dcmp_lane"]
        report(len(lanes) == 8, "lanes", f"{len(lanes)} dcmp_lane instances")
        gaps = []
        for box in lanes:
            right = [other.xMin() - box.xMax() for other in lanes
                     if other.xMin() >= box.xMax() and other.yMin() < box.yMax() and other.yMax() > box.yMin()]
            if right:
                gaps.append(min(right) / dbu)
        report(bool(gaps) and max(gaps) <= MAX_CHANNEL, "channels",
               f"{len(gaps)} channels, widest {max(gaps):.2f} um (at most {MAX_CHANNEL:.0f})" if gaps else "no channel found")

    # Scan chains
    chains = {}
    with open(chains_path) as chain_file:
        for line in chain_file:
            if line.startswith("#") or not line.strip():
                continue
            bit = line.split()[0]
            chains[bit] = chains.get(bit, 0) + 1
    report(len(chains) == expected["chains"], "scan chains",
           f"{len(chains)} chains ({', '.join(f'{bit}: {count}' for bit, count in sorted(chains.items()))}), target {expected['chains']}")
    open_inputs = [inst.getName() for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("SDFH") and inst.findITerm("SI").getNet() is None]
    report(not open_inputs, "scan inputs", f"{len(open_inputs)} scan flops with SI open")

    if failures:
        print(f"check_floorplan: {failures} item(s) failed")
        sys.exit(1)
    print("check_floorplan: all items passed")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL check_floorplan: {error}")
    sys.exit(2)
