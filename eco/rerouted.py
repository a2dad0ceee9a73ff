import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from odb_session import failure, read_block  # noqa: E402

fail = failure("REROUTED")


def wires(block):
    shapes = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            shapes[net.getName()] = ()
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        steps = []
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                steps.append(tuple(decoder.getPoint()))
            elif opcode == odb.dbWireDecoder.PATH:
                steps.append(decoder.getLayer().getName())
            elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                steps.append("via")
        shapes[net.getName()] = tuple(steps)
    return shapes


def main():
    parser = argparse.ArgumentParser(description="nets whose wires differ between two routed databases")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="the nets that the edits changed, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    _, before_block = read_block(args.before, fail)
    before = wires(before_block)
    _, after_block = read_block(args.after, fail)
    after = wires(after_block)
    changed = {line for line in Path(args.changed).read_text().split("\n") if line}

    rerouted = sorted(name for name, steps in after.items() if before.get(name) != steps)
    edited = [name for name in rerouted if name in changed or name not in before]
    moved = [name for name in rerouted if name not in edited]
    lines = [f"nets with other wires: {len(rerouted)}",
             f"  changed or new nets: {len(edited)}",
             f"  neighbours that the router moved: {len(moved)}"]
    lines += [f"moved {name}" for name in moved]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))


if __name__ == "__main__":
    main()
