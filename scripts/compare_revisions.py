"""Compare what two revisions of the chip must share: die outline, chip pins, pad ring and macros.

Reads two DEF files (revision A's handed-over database and revision B's) and compares
  - DIEAREA,
  - every chip pin: net, direction, use, layers and shapes, placement and orientation,
  - every pad-ring cell and macro (any master that is not a lowercase sg13g2_ standard cell):
    name, master, placement and orientation,
  - the power grid's special wiring of the supply nets outside the core rows' Metal1 rails
    (every special wire on Metal2 and above, by net, layer, width and end points).
Prints a summary line for each part and fails (exit 1) on the first part that differs, listing the first
differences. A file that cannot be read or holds none of a part fails too.

With --fault-pin COPY, the second DEF is first copied to COPY with the first placement in its PINS section
moved 1 um east, and the copy is compared: the fault case that must fail.
"""
import argparse
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"sg13g2_[a-z0-9_]+")
SECTIONS = ("PINS", "COMPONENTS", "SPECIALNETS")


def fail(message):
    print(f"COMPARE-REVISIONS FAIL: {message}")
    sys.exit(1)


def statements(path):
    """Yield (section, statement) for each ';'-ended statement inside PINS, COMPONENTS and SPECIALNETS,
    and ('DIEAREA', statement) for the outline."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                if text.startswith("DIEAREA"):
                    yield "DIEAREA", text
                    continue
                head = text.split()[0]
                if head in SECTIONS:
                    section = head
                    buffer = []
                continue
            if text.startswith("END " + section):
                section = None
                continue
            buffer.append(text)
            if text.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


def read_def(path):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    outline = None
    pins = {}
    blocks = {}
    grid = []
    components = 0
    for section, text in statements(path):
        if section == "DIEAREA":
            outline = text
        elif section == "PINS":
            name = text.split()[1]
            pins[name] = text
        elif section == "COMPONENTS":
            components += 1
            fields = text.split()
            name, master = fields[1], fields[2]
            if STANDARD_CELL.fullmatch(master):
                continue
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not place:
                fail(f"{path}: component {name} ({master}) has no placement")
            blocks[name] = (master, place.group(1), place.group(2), place.group(3), place.group(4))
        elif section == "SPECIALNETS":
            net = text.split()[1]
            # split the routing into its wires: each starts at ROUTED or NEW
            for wire in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                fields = wire.replace(";", " ").split()
                if len(fields) < 2:
                    continue
                layer, width = fields[0], fields[1]
                if layer == "Metal1":
                    continue
                shape = re.sub(r"\+ SHAPE \S+", "", " ".join(fields[2:]))
                shape = shape.split("+ USE")[0].strip()
                grid.append((net, layer, width, shape))
    if outline is None:
        fail(f"{path}: no DIEAREA")
    if not pins:
        fail(f"{path}: no PINS")
    if not blocks:
        fail(f"{path}: no pad or macro in COMPONENTS")
    if not grid:
        fail(f"{path}: no special wiring above Metal1")
    return outline, pins, blocks, sorted(grid), components


def move_first_pin(source, copy):
    text = Path(source).read_text()
    start = text.find("\nPINS ")
    if start < 0:
        fail(f"{source}: no PINS section to move a pin in")
    place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)").search(text, start)
    if not place:
        fail(f"{source}: no pin placement")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    step = int(units.group(1)) if units else 1000
    moved = f"+ {place.group(1)} ( {int(place.group(2)) + step} {place.group(3)} )"
    Path(copy).write_text(text[:place.start()] + moved + text[place.end():])
    return copy


def compare(label, a, b, show=5):
    if a == b:
        return []
    if isinstance(a, dict):
        keys = sorted(set(a) | set(b))
        return [f"{label} {key}: {a.get(key, 'missing')} / {b.get(key, 'missing')}"
                for key in keys if a.get(key) != b.get(key)][:show]
    if isinstance(a, list):
        only_a = sorted(set(a) - set(b))
        only_b = sorted(set(b) - set(a))
        lines = [f"{label} only in the first: {item}" for item in only_a[:show]]
        lines += [f"{label} only in the second: {item}" for item in only_b[:show]]
        if not lines:
            lines = [f"{label}: same wires, {len(a)} against {len(b)} with repeats"]
        return lines
    return [f"{label}: {a} / {b}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="revision A's DEF")
    parser.add_argument("second", help="revision B's DEF")
    parser.add_argument("--fault-pin", metavar="COPY", help="compare a copy of the second DEF with one pin moved")
    args = parser.parse_args()
    if args.fault_pin:
        args.second = move_first_pin(args.second, args.fault_pin)
    outline_a, pins_a, blocks_a, grid_a, count_a = read_def(args.first)
    outline_b, pins_b, blocks_b, grid_b, count_b = read_def(args.second)
    problems = []
    problems += compare("outline", outline_a, outline_b)
    problems += compare("pin", pins_a, pins_b)
    problems += compare("pad or macro", blocks_a, blocks_b)
    problems += compare("grid wire", grid_a, grid_b)
    masters = sorted({value[0] for value in blocks_a.values()})
    print(f"compare-revisions: outline {outline_a}")
    print(f"compare-revisions: {len(pins_a)} and {len(pins_b)} chip pins; {len(blocks_a)} and {len(blocks_b)} "
          f"pad-ring cells and macros ({len(masters)} masters); {len(grid_a)} and {len(grid_b)} grid wires "
          f"above Metal1; {count_a} and {count_b} components in all")
    if problems:
        for line in problems:
            print("  " + line)
        fail(f"{len(problems)} or more differences between {args.first} and {args.second}")
    print("compare-revisions PASS: outline, chip pins, pad ring, macros and grid above Metal1 are the same")


if __name__ == "__main__":
    main()
