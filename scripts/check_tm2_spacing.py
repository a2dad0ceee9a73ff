import argparse
import sys
from pathlib import Path

import klayout.db as kdb
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_session import failure, read_block  # noqa: E402

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
LAYER = "TopMetal2"


fail = failure("TM2 SPACING")


def add_fault_wire(block, layer, units):
    # a 10 um wide wire 3 um above the core strap nearest the die's centre
    die = block.getDieArea()
    centre_y = (die.yMin() + die.yMax()) // 2
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() != layer or box.getWireShapeType() != "STRIPE":
                    continue
                if box.getDX() > 500 * units and box.getDY() < box.getDX():
                    straps.append(box)
    if not straps:
        fail("no horizontal TopMetal2 core strap to place the fault wire beside")
    strap = min(straps, key=lambda box: abs((box.yMin() + box.yMax()) // 2 - centre_y))
    x_centre = (strap.xMin() + strap.xMax()) // 2
    y_low = strap.yMax() + 3 * units
    rect = (x_centre - 100 * units, y_low, x_centre + 100 * units, y_low + 10 * units)
    net = odb.dbNet_create(block, "tm2_fault_wire")
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, layer, *rect, "STRIPE")
    print("fault: added tm2_fault_wire ({:.2f}, {:.2f}) - ({:.2f}, {:.2f}) on {}, 3 um above the strap at y {:.2f} - {:.2f}".format(
        *[value / units for value in rect], LAYER, strap.yMin() / units, strap.yMax() / units))


def via_rects(via, origin, layer):
    x, y = origin
    return [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() == layer]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def collect_shapes(block, layer):
    shapes = []

    # special wires and the top enclosure of their vias
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    for rect in via_rects(via, box.getViaXY(), layer):
                        shapes.append((net.getName(), "via", rect))
                elif box.getTechLayer() == layer:
                    shapes.append((net.getName(), box.getWireShapeType().lower(), corners(box)))

    # signal and clock wires
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getVia() or shape.getTechVia()
                    for rect in via_rects(via, shape.getViaXY(), layer):
                        shapes.append((net.getName(), "signal via", rect))
                elif shape.getTechLayer() == layer:
                    shapes.append((net.getName(), "signal", corners(shape)))

    # block pins
    for bterm in block.getBTerms():
        name = bterm.getNet().getName() if bterm.getNet() else bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    shapes.append((name, "block pin", corners(box)))

    # instance pins, as neighbours of the wiring only
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            name = net.getName() if net else f"{inst.getName()}/{iterm.getMTerm().getName()}"
            for geometry_layer, rect in iterm.getGeometries():
                if geometry_layer == layer:
                    shapes.append((name, "pin", corners(rect), inst.getName()))

    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/flow/final.odb")
    parser.add_argument("--report", default="build/checks/tm2_spacing.rpt")
    parser.add_argument("--fault", action="store_true",
                        help="add a wide TopMetal2 wire 3 um beside a core strap before checking")
    args = parser.parse_args()

    db, block = read_block(args.db, fail)
    units = block.getDbUnitsPerMicron()
    layer = db.getTech().findLayer(LAYER)
    if layer is None:
        fail(f"the technology has no {LAYER}")

    if args.fault:
        add_fault_wire(block, layer, units)

    shapes = collect_shapes(block, layer)
    wiring = [shape for shape in shapes if len(shape) == 3]
    if not wiring:
        fail(f"{args.db} has no {LAYER} wiring to check")

    # merged region per net, and the part of it that the flow drew
    by_net = {}
    drawn = {}
    for shape in shapes:
        name, kind, rect = shape[:3]
        box = kdb.Box(*rect)
        by_net.setdefault(name, kdb.Region()).insert(box)
        if len(shape) == 3:
            drawn.setdefault(name, kdb.Region()).insert(box)
    for region in list(by_net.values()) + list(drawn.values()):
        region.merge()

    # different nets that touch, where one of them is drawn wiring
    shorts = []
    for name, region in drawn.items():
        for other, other_region in by_net.items():
            if other == name or (other in drawn and other < name):
                continue
            for polygon in (region & other_region).each():
                shorts.append((name, other, polygon.bbox()))

    # wide parts, as the kit's deck derives them
    everything = kdb.Region()
    for region in by_net.values():
        everything += region
    everything.merge()
    half = round(WIDE_UM / 2 * units)
    wide = everything.sized(-half).sized(half)
    pairs = everything.separation_check(
        wide, round(SPACE_UM * units), False, kdb.Metrics.Euclidian, None,
        round(RUN_UM * units) + 1, None, True)

    def nets_at(edge):
        probe = kdb.Region(kdb.Box(edge.bbox().left - 1, edge.bbox().bottom - 1,
                                   edge.bbox().right + 1, edge.bbox().top + 1))
        return sorted(name for name, region in by_net.items() if not (region & probe).is_empty())

    wiring_only = kdb.Region()
    for region in drawn.values():
        wiring_only += region

    violations = {}
    for pair in pairs.each():
        first, second = pair.first, pair.second
        box = pair.bbox()
        probe = kdb.Region(box.enlarged(1, 1))
        if (probe & wiring_only).is_empty():
            continue
        key = (box.left, box.bottom, box.right, box.top)
        if key in violations:
            continue
        horizontal = first.dy() == 0
        if horizontal:
            run = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x)) - \
                max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
            space = abs(first.p1.y - second.p1.y)
        else:
            run = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y)) - \
                max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
            space = abs(first.p1.x - second.p1.x)
        violations[key] = (nets_at(first), nets_at(second), space / units, run / units, box)

    lines = []
    kinds = {}
    for shape in shapes:
        kinds[shape[1]] = kinds.get(shape[1], 0) + 1
    lines.append(f"database {args.db}")
    lines.append(f"{LAYER} shapes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    lines.append(f"nets on {LAYER}: {len(by_net)}, wide area {wide.area() / units ** 2:.0f} um2 of {everything.area() / units ** 2:.0f} um2")
    lines.append(f"rule: space under {SPACE_UM} um where one line is wider than {WIDE_UM} um and the run exceeds {RUN_UM} um")
    for name, other, box in shorts:
        lines.append("short {} with {} at ({:.3f}, {:.3f}) - ({:.3f}, {:.3f})".format(
            name, other, box.left / units, box.bottom / units, box.right / units, box.top / units))
    for key in sorted(violations):
        first_nets, second_nets, space, run, box = violations[key]
        lines.append("TM2.bR {} to {}: space {:.3f} um over {:.3f} um at ({:.3f}, {:.3f}) - ({:.3f}, {:.3f})".format(
            "/".join(first_nets), "/".join(second_nets), space, run,
            box.left / units, box.bottom / units, box.right / units, box.top / units))

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if shorts or violations:
        fail(f"{len(violations)} spacing violations and {len(shorts)} shorts on {LAYER}")
    print(f"TM2 SPACING PASS: {len(wiring)} {LAYER} wiring shapes, no pair closer than {SPACE_UM} um beside a wide line")


main()
