"""Bump feed points of the top's supplies, for the sign-off power sources.

Usage: openroad -python -exit bumps.py DATABASE OUTPUT.tsv [OUTPUT.toml]

Each rail has its own array at a 50 um pitch. VSS covers the whole block.
VDD and VDDL share one array, offset from the VSS array by half a pitch in
both directions and phased so that a row runs along the spine centre: its
bumps over a lane are VDDL and the others VDD. A bump feeds the rail's M9
straps under its 16 um pad, one point on each strap.
"""

import sys

import odb

PITCH = 50.0
PAD = 16.0


def main():
    database, tsv_path = sys.argv[1], sys.argv[2]
    toml_path = sys.argv[3] if len(sys.argv) > 3 else None

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu

    lanes = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == "dcmp_lane":
            box = inst.getBBox()
            lanes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not lanes:
        sys.exit("bumps: no dcmp_lane instance in " + database)
    north_bottom = max(lane[1] for lane in lanes)
    south_top = min(lane[3] for lane in lanes)
    spine_centre = (north_bottom + south_top) / 2

    # M9 strap boxes of each rail
    straps = {}
    for name in ("VDD", "VDDL", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit("bumps: no supply net " + name)
        boxes = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M9":
                    boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
        straps[name] = boxes

    def over_lane(x, y):
        return any(lane[0] <= x <= lane[2] and lane[1] <= y <= lane[3] for lane in lanes)

    def array(x_phase, y_phase):
        x = x_phase % PITCH
        while x < PAD / 2:
            x += PITCH
        while x <= width - PAD / 2:
            y = y_phase % PITCH
            while y < PAD / 2:
                y += PITCH
            while y <= height - PAD / 2:
                yield x, y
                y += PITCH
            x += PITCH

    supply_x, supply_y = width / 2, spine_centre
    bumps = [("VSS", x, y) for x, y in array(supply_x + PITCH / 2, supply_y + PITCH / 2)]
    for x, y in array(supply_x, supply_y):
        bumps.append(("VDDL" if over_lane(x, y) else "VDD", x, y))

    rows = []
    missing = []
    for rail, x, y in bumps:
        pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
        points = []
        for box in straps[rail]:
            left, bottom = max(pad[0], box[0]), max(pad[1], box[1])
            right, top = min(pad[2], box[2]), min(pad[3], box[3])
            if left < right and bottom < top:
                points.append(((left + right) / 2, (bottom + top) / 2))
        if not points:
            missing.append(f"{rail} at ({x:.1f}, {y:.1f})")
        for point in points:
            rows.append((rail, x, y, point[0], point[1]))

    with open(tsv_path, "w") as out:
        out.write("rail\tbump_x_um\tbump_y_um\tlayer\tpoint_x_um\tpoint_y_um\n")
        for rail, x, y, px, py in rows:
            out.write(f"{rail}\t{x:.3f}\t{y:.3f}\tM9\t{px:.3f}\t{py:.3f}\n")

    if toml_path:
        with open(toml_path, "w") as out:
            for rail in ("VDD", "VDDL", "VSS"):
                points = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for r, _, _, px, py in rows if r == rail)
                out.write(f"sources.{rail} = [{points}]\n")

    for rail in ("VDD", "VDDL", "VSS"):
        count = sum(1 for bump in bumps if bump[0] == rail)
        print(f"bumps: {rail} {count} bumps, {sum(1 for row in rows if row[0] == rail)} feed points")
    if missing:
        sys.exit("bumps: no M9 strap of the rail under " + ", ".join(missing))


main()
