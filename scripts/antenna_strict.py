#!/usr/bin/env python3
"""Antenna check on the streamed GDS, with the metal and gates inside the cells and macros.

The kit's antenna deck counts a net as protected when any diode or driver diffusion joins it, at whatever
metal. This check runs a copy of that deck in which a diffusion protects a net only from the metal layer
that joins it, so every net is held to the technology LEF's cumulative ratio of 200 below that layer.
"""

import argparse
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
DECKS = KIT / "libs.tech/klayout/tech/drc/rule_decks"
REFERENCE = KIT / "libs.ref"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"

# each edit must match exactly once, or the kit's deck has changed under the check
STRICT_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", f"script_dir = '{DECKS}'"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
LIMIT = 200.0

# layers for naming a gate's pin inside a cell layout
GATE_LAYERS = {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
               "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0), "via3": (49, 0), "metal4": (50, 0),
               "via4": (66, 0), "metal5": (67, 0)}
PIN_TEXTS = {"metal1": (8, 25), "metal2": (10, 25), "metal3": (30, 25), "metal4": (50, 25), "metal5": (67, 25)}
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def strict_deck(path):
    text = (DECKS / "antenna.drc").read_text()
    for old, new in STRICT_EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"ANTENNA ERROR: the kit's antenna deck has {count} matches of {old!r}, expected 1")
        text = text.replace(old, new)
    path.write_text(text)


def run_deck(deck, gds, top, report, log, threads, timeout):
    # klayout resolves a relative report path against the input's folder
    deck, gds, report, log = (pathlib.Path(path).resolve() for path in (deck, gds, report, log))
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}.deck"]
    print("antenna:", " ".join(command), flush=True)
    report.unlink(missing_ok=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"ANTENNA ERROR: the deck ran past {timeout} s")
    if result.returncode != 0:
        sys.exit(f"ANTENNA ERROR: klayout exited {result.returncode} (see {log})")
    # klayout exits 0 after an error in the deck's clean-up, such as a report it cannot write
    text = log.read_text()
    if "Executing rule Ant.i" not in text or re.search(r"^ERROR", text, re.M):
        sys.exit(f"ANTENNA ERROR: the deck failed or did not reach its last rule (see {log})")


def read_report(report):
    if not report.exists():
        sys.exit(f"ANTENNA ERROR: no report {report}")
    root = ElementTree.parse(report).getroot()
    categories = {element.findtext("name") for element in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        sys.exit(f"ANTENNA ERROR: the report has no category for {', '.join(missing)}")
    items = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category").strip("'")
        if category not in RULES:
            sys.exit(f"ANTENNA ERROR: unknown category {category}")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                polygon = [(float(x), float(y)) for x, y in points]
            else:
                sys.exit(f"ANTENNA ERROR: unparsed value {text!r} in {category}")
        if polygon is None:
            sys.exit(f"ANTENNA ERROR: an item of {category} has no shape")
        items.append((category, polygon, values))
    return items


def lef_macros(paths):
    sizes = {}
    for path in paths:
        # a SITE has a SIZE too, so a size counts only between MACRO and its END
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    components = []
    connections = {}
    section = None
    units = 1000.0
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = float(words[3])
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2:
            section = words[0]
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            continue
        if section not in ("COMPONENTS", "NETS"):
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x) / units, int(y) / units, orient))
        else:
            match = re.match(r"\s*- (\S+)", text)
            if match:
                net = match.group(1)
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
                    connections[(instance, pin)] = net
    return components, connections


class Placement:
    def __init__(self, def_path, sizes):
        self.components, self.connections = read_def(def_path)
        self.sizes = sizes
        self.bins = {}
        self.step = 50.0
        for index, (name, master, x, y, orient) in enumerate(self.components):
            box = self.box(master, x, y, orient)
            if box is None:
                continue
            for i in range(int(box.left // self.step), int(box.right // self.step) + 1):
                for j in range(int(box.bottom // self.step), int(box.top // self.step) + 1):
                    self.bins.setdefault((i, j), []).append(index)

    def transform(self, master, x, y, orient):
        if master not in self.sizes:
            return None
        width, height = self.sizes[master]
        rotation = db.DTrans(ORIENTATIONS[orient], 0, 0)
        placed = rotation * db.DBox(0, 0, width, height)
        return db.DTrans(x - placed.left, y - placed.bottom) * rotation

    def box(self, master, x, y, orient):
        transform = self.transform(master, x, y, orient)
        if transform is None:
            return None
        width, height = self.sizes[master]
        return transform * db.DBox(0, 0, width, height)

    def find(self, point):
        found = []
        for index in self.bins.get((int(point.x // self.step), int(point.y // self.step)), []):
            name, master, x, y, orient = self.components[index]
            box = self.box(master, x, y, orient)
            if box.contains(point):
                found.append((box.area(), name, master, self.transform(master, x, y, orient)))
        return sorted(found)[0][1:] if found else None


class CellPins:
    """Pin of the net that a gate belongs to, from the labels at a cell layout's top."""

    def __init__(self, streams):
        self.streams = streams
        self.layouts = {}
        self.extracted = {}

    def layout_for(self, master):
        for path in self.streams:
            if path not in self.layouts:
                layout = db.Layout()
                layout.read(str(path))
                self.layouts[path] = layout
            if self.layouts[path].has_cell(master):
                return self.layouts[path]
        return None

    def pins(self, master, point):
        if master not in self.extracted:
            self.extracted[master] = self.extract(master)
        if self.extracted[master] is None:
            return []
        l2n, gate = self.extracted[master]
        net = l2n.probe_net(gate, point)
        if net is None or not net.name:
            return []
        return [re.sub(r"<(\d+)>", r"[\1]", name) for name in net.name.split(",") if name]

    def extract(self, master):
        source = self.layout_for(master)
        if source is None:
            return None
        layout = db.Layout()
        layout.dbu = source.dbu
        cell = layout.create_cell(master)
        cell.copy_tree(source.cell(master))
        labels = layout.layer(1000, 0)
        for metal, (number, datatype) in PIN_TEXTS.items():
            index = layout.find_layer(number, datatype)
            if index is not None:
                for shape in cell.shapes(index).each(db.Shapes.STexts):
                    cell.shapes(labels).insert(shape.text)
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        regions = {name: l2n.make_polygon_layer(layout.layer(*numbers), name)
                   for name, numbers in GATE_LAYERS.items()}
        texts = l2n.make_text_layer(labels, "labels")
        gate = regions["poly"] & regions["activ"]
        l2n.register(gate, "gate")
        field = regions["poly"] - regions["activ"]
        l2n.register(field, "field")
        for region in [gate, field] + [regions[name] for name in GATE_LAYERS if name not in ("activ", "poly")]:
            l2n.connect(region)
        l2n.connect(gate, field)
        l2n.connect(field, regions["cont"])
        l2n.connect(gate, regions["cont"])
        chain = ["cont", "metal1", "via1", "metal2", "via2", "metal3", "via3", "metal4", "via4", "metal5"]
        for lower, upper in zip(chain, chain[1:]):
            l2n.connect(regions[lower], regions[upper])
        for metal in PIN_TEXTS:
            l2n.connect(regions[metal], texts)
        l2n.extract_netlist()
        return l2n, gate


def gate_area(polygon):
    area = 0.0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def describe(items, placement, pins):
    """One line per gate shape: the lowest rule that reports it, and its highest metal ratio."""
    gates = {}
    for category, polygon, values in items:
        entry = gates.setdefault(tuple(polygon), {"rules": [], "values": values, "ratio": math.nan})
        entry["rules"].append(category)
        rule, layer = (category.split("_", 1) + [""])[:2]
        if rule == "Ant.b":
            ratio = values.get(METAL_SUMS[METALS.index(layer)], math.nan)
            if math.isnan(entry["ratio"]) or ratio > entry["ratio"]:
                entry["ratio"] = ratio
                entry["values"] = values
    lines = []
    for polygon, entry in sorted(gates.items()):
        first = min(entry["rules"], key=RULES.index)
        values = entry["values"]
        rule, layer = (first.split("_", 1) + [""])[:2]
        figure = "over"
        if rule == "Ant.b":
            figure = (f"{values[METAL_SUMS[METALS.index(layer)]]:.1f} against {LIMIT:.0f} on {layer}"
                      f", {entry['ratio']:.1f} over all metal")
        xs = [x for x, y in polygon]
        ys = [y for x, y in polygon]
        centre = db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        where = f"gate {gate_area(list(polygon)):.3f} um2 at ({centre.x:.2f}, {centre.y:.2f})"
        name = ""
        if placement is not None:
            found = placement.find(centre)
            if found is None:
                name = "; outside every cell"
            else:
                instance, master, transform = found
                names = pins.pins(master, transform.inverted() * centre)
                connected = [pin for pin in names if (instance, pin) in placement.connections]
                pin = connected[0] if connected else "?"
                net = placement.connections.get((instance, pin), "?")
                name = f"; {instance}/{pin} ({master}), net {net}"
        layers = ", ".join(f"{key[:-6]} {value:.1f}" for key, value in values.items()
                           if value and key.endswith("_ratio"))
        lines.append(f"  {first}: {figure}{name}; {where}; by layer {layers or 'none'}")
    return lines


def write_cases(folder):
    """Small layouts with one gate each, for the check's fault case."""
    folder.mkdir(parents=True, exist_ok=True)
    cases = {}

    def layout_with_gate(name):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("antenna_case")

        def box(layer, x1, y1, x2, y2):
            cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

        box((1, 0), 0, 0, 2, 1)
        box((5, 0), 0.935, -0.3, 1.065, 1.6)
        box((5, 0), 0.85, 1.3, 1.15, 1.6)
        box((6, 0), 0.92, 1.37, 1.08, 1.53)
        box((8, 0), 0.85, 1.3, 1.15, 1.6)
        return layout, cell, box

    def diode(box, layer_joins):
        box((1, 0), -10, 0, -9, 1)
        box((6, 0), -9.58, 0.42, -9.42, 0.58)
        box((8, 0), -9.65, 0.35, -9.35, 0.65)
        if layer_joins == "metal1":
            box((8, 0), -9.65, 0.35, 1.15, 0.65)
            box((8, 0), 0.85, 0.35, 1.15, 1.6)
        else:
            # diode up to Metal3 on its own stack, joined to the gate's net only there
            box((19, 0), -9.6, 0.4, -9.41, 0.59)
            box((10, 0), -9.7, 0.3, -9.3, 0.7)
            box((29, 0), -9.6, 0.4, -9.41, 0.59)
            box((30, 0), -9.7, 0.3, 2.3, 0.7)
            box((29, 0), 2.0, 0.4, 2.19, 0.59)

    # a Metal1 plate of 40 by 40 um on a gate of 0.13 um2, no diode
    layout, cell, box = layout_with_gate("plate")
    box((8, 0), 0.85, 1.3, 40, 40)
    cases["plate_metal1"] = (layout, "Ant.b_Metal1")

    # a plate of 4 by 4 um, ratio 120
    layout, cell, box = layout_with_gate("small")
    box((8, 0), 0.85, 1.3, 4.85, 5.3)
    cases["small_plate"] = (layout, None)

    # a Metal2 plate over Via1, with a diode that joins the net only at Metal3
    for joins, expected in (("metal3", "Ant.b_Metal2"), ("metal1", None)):
        layout, cell, box = layout_with_gate("diode")
        box((8, 0), 0.85, 1.3, 2.3, 1.6)
        box((19, 0), 2.0, 1.35, 2.19, 1.54)
        box((10, 0), 1.9, 0.3, 40, 40)
        diode(box, joins)
        cases[f"diode_{joins}"] = (layout, expected)

    for name, (layout, expected) in cases.items():
        layout.write(str(folder / f"{name}.gds"))
    expected = {name: (rule, None) for name, (layout, rule) in cases.items()}

    # an SRAM whose address pin takes a Metal2 wire from outside: the LEF gives the macro's own ratio as 82.4 on
    # a gate area of 0.201 um2, so 200 um of wire 0.26 um wide passes the limit and 20 um stays below it
    macro = "RM_IHPSG13_2P_256x32_c2_bm_bist"
    for name, length, rule in (("macro_long", 200.0, "Ant.b_Metal2"), ("macro_short", 20.0, None)):
        layout = db.Layout()
        layout.dbu = 0.001
        layout.read(str(REFERENCE / f"sg13g2_sram/gds/{macro}.gds"))
        cell = layout.create_cell("antenna_case")
        cell.insert(db.CellInstArray(layout.cell(macro).cell_index(), db.Trans()))
        cell.shapes(layout.layer(10, 0)).insert(db.DBox(378.215, -length, 378.475, 0.26))
        layout.write(str(folder / f"{name}.gds"))
        (folder / f"{name}.def").write_text(
            "VERSION 5.8 ;\nDESIGN antenna_case ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS 1 ;\n- u_macro {macro} + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n"
            "NETS 1 ;\n- case_net ( u_macro A_ADDR[7] ) + USE SIGNAL ;\nEND NETS\nEND DESIGN\n")
        expected[name] = (rule, "u_macro/A_ADDR[7] (%s), net case_net" % macro if rule else None)

    # an inverter flipped in its row (FS) whose input takes a Metal2 plate of 40 by 40 um over Via1
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(str(REFERENCE / "sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    cell = layout.create_cell("antenna_case")
    cell.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans(db.DTrans.M0, 100, 103.78)))
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(100.37, 102.0, 100.56, 102.19))
    cell.shapes(layout.layer(10, 0)).insert(db.DBox(100.3, 101.9, 140, 140))
    layout.write(str(folder / "cell_plate.gds"))
    (folder / "cell_plate.def").write_text(
        "VERSION 5.8 ;\nDESIGN antenna_case ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        "COMPONENTS 1 ;\n- u_cell sg13g2_inv_1 + PLACED ( 100000 100000 ) FS ;\nEND COMPONENTS\n"
        "NETS 1 ;\n- cell_net ( u_cell A ) + USE SIGNAL ;\nEND NETS\nEND DESIGN\n")
    expected["cell_plate"] = ("Ant.b_Metal2", "u_cell/A (sg13g2_inv_1), net cell_net")
    return expected, [macro]


def check(gds, top, build, threads, timeout, def_path, macros):
    build.mkdir(parents=True, exist_ok=True)
    deck = build / "antenna_strict.drc"
    strict_deck(deck)
    report = build / f"{gds.stem}.lyrdb"
    run_deck(deck, gds, top, report, build / f"{gds.stem}.log", threads, timeout)
    items = read_report(report)
    placement = pins = None
    if def_path:
        lefs = [REFERENCE / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", REFERENCE / "sg13g2_io/lef/sg13g2_io.lef",
                PLATFORM / "lef/bondpad_70x70.lef"] + [REFERENCE / f"sg13g2_sram/lef/{name}.lef" for name in macros]
        streams = [REFERENCE / "sg13g2_stdcell/gds/sg13g2_stdcell.gds", REFERENCE / "sg13g2_io/gds/sg13g2_io.gds"] \
            + [REFERENCE / f"sg13g2_sram/gds/{name}.gds" for name in macros]
        placement = Placement(def_path, lef_macros(lefs))
        if not placement.components:
            sys.exit(f"ANTENNA ERROR: no placed component in {def_path}")
        pins = CellPins(streams)
    return describe(items, placement, pins) if items else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top", default="kittiwake_chip")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=10800)
    parser.add_argument("--cases", action="store_true", help="run the small fault cases instead")
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    if args.cases:
        cases = build / "cases"
        expected, macros = write_cases(cases)
        status = 0
        for name, (rule, named) in expected.items():
            def_path = cases / f"{name}.def"
            lines = check(cases / f"{name}.gds", "antenna_case", build, 1, 600,
                          def_path if def_path.exists() else None, macros)
            rules = {line.split(":")[0].strip() for line in lines}
            good = (rule is None and not lines) or (rule in rules and all(named in line for line in lines if named))
            print(f"case {name}: {'over at ' + ', '.join(sorted(rules)) if lines else 'no item'}"
                  f" (expected {rule or 'no item'}) {'ok' if good else 'WRONG'}")
            for line in lines:
                print(line)
            status |= not good
        print("ANTENNA CASES PASS" if status == 0 else "ANTENNA CASES FAIL")
        return status

    design = json.load(open(args.design))
    lines = check(pathlib.Path(args.gds), args.top, build, args.threads, args.timeout, args.def_path,
                  design["macros"])
    nets = {re.sub(r".*, net (\S+);.*", r"\1", line) if ", net " in line else line for line in lines}
    summary = (f"ANTENNA FAIL: {len(nets)} net{'s' if len(nets) != 1 else ''} ({len(lines)} gate shapes) over "
               f"the strict ratio" if lines else f"ANTENNA PASS: no item in {len(RULES)} rules")
    text = "\n".join([f"strict antenna check of {args.gds}", summary] + lines) + "\n"
    if args.report:
        pathlib.Path(args.report).write_text(text)
    print(text, end="")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
