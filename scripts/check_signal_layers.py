import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_session import failure, read_block  # noqa: E402

TOP_LAYER = "Metal5"
BOND_PAD_PREFIX = "bondpad_"


fail = failure("SIGNAL LAYERS")


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def upper_layer(shape):
    via = shape.getTechVia() or shape.getVia()
    if via is None:
        return None
    top = via.getTopLayer()
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/flow/final.odb")
    parser.add_argument("--report", default="build/checks/signal_layers.rpt")
    parser.add_argument("--fault", action="store_true",
                        help="add a short wire above the top layer to one signal net before checking")
    args = parser.parse_args()

    db, block = read_block(args.db, fail)
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    top = tech.findLayer(TOP_LAYER)
    if top is None:
        fail(f"the technology has no {TOP_LAYER}")
    top_level = top.getRoutingLevel()

    if args.fault:
        victim = None
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
                victim = net
                break
        if victim is None:
            fail("no routed signal net to add the fault wire to")
        above = [layer for layer in tech.getLayers()
                 if layer.getType() == "ROUTING" and layer.getRoutingLevel() == top_level + 2]
        if not above:
            fail("no routing layer two levels above the top layer")
        die = block.getDieArea()
        x, y = (die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2
        encoder = odb.dbWireEncoder()
        encoder.begin(victim.getWire())
        encoder.newPath(above[0], "ROUTED")
        encoder.addPoint(x, y)
        encoder.addPoint(x + 10 * units, y)
        encoder.end()
        print(f"fault: a 10 um wire on {above[0].getName()} added to {victim.getName()}")

    counts = {}
    misses = []
    nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        nets += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    layer = upper_layer(shape)
                    if layer is None:
                        fail(f"a via of {net.getName()} has no layers")
                else:
                    layer = shape.getTechLayer()
                name = layer.getName()
                counts[name] = counts.get(name, 0) + 1
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level or \
                        layer.getType() == "CUT" and layer.getRoutingLevel() >= top_level:
                    misses.append(f"{net.getName()}: {'via' if shape.isVia() else 'wire'} on {name} at "
                                  f"({shape.xMin() / units:.3f}, {shape.yMin() / units:.3f})")
    if nets == 0:
        fail("no routed signal net in the database")

    # the kit draws its bond pad on TopMetal2, so a chip pin may stand there on a bond pad of its own net
    bond_pad_pins = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getType() != "ROUTING" or layer.getRoutingLevel() <= top_level:
                    continue
                pads = [iterm.getInst().getName() for iterm in net.getITerms()
                        if iterm.getInst().getMaster().getName().startswith(BOND_PAD_PREFIX)
                        and contains(iterm.getInst().getBBox(), box)]
                where = f"{bterm.getName()} on {layer.getName()} at ({box.xMin() / units:.3f}, {box.yMin() / units:.3f})"
                if pads:
                    bond_pad_pins.append(f"{where}, on bond pad {pads[0]}")
                else:
                    misses.append(f"pin {where}, not on a bond pad of its net")

    lines = [f"database {args.db}: {nets} routed signal and clock nets, top layer {TOP_LAYER}",
             "shapes by layer (vias at their upper layer):"]
    lines += [f"  {name:<10} {count}" for name, count in sorted(counts.items())]
    lines.append(f"{len(bond_pad_pins)} chip pins above {TOP_LAYER}, each on a bond pad of its own net:")
    lines += [f"  {line}" for line in bond_pad_pins]
    lines.append(f"{len(misses)} shapes above {TOP_LAYER}:")
    lines += [f"  {line}" for line in misses]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    if misses:
        fail(f"{len(misses)} signal shapes above {TOP_LAYER}, first {misses[0]}; see {args.report}")
    print(f"SIGNAL LAYERS PASS: no signal or clock wire above {TOP_LAYER} in {nets} nets")


main()
