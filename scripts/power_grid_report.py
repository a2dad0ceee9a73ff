#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
supply_volts = 1.08
drop_limit_pct = 2.0
density_limit_pct = 70.0
bucket_um = 10
# the solver merges nodes closer than half its node pitch (at most 10 um), so the ends of a via can move that far
via_reach_um = 5.0


def fail(message):
    print(f"POWER GRID FAIL: {message}")
    sys.exit(1)


def read_technology(lef):
    layers = {}
    name = None
    for line in lef.read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        # a layer's definition, not a via's "LAYER name ;" line
        if words[0] == "LAYER" and len(words) == 2 and name is None and ";" not in line:
            name = words[1]
            layers[name] = {}
        elif words[0] == "END" and name is not None and words[1:] == [name]:
            name = None
        elif name is None:
            continue
        elif words[0] == "WIDTH" and len(words) == 2:
            layers[name]["width"] = float(words[1])
        elif words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif words[:2] == ["RESISTANCE", "RPERSQ"]:
            layers[name]["ohms"] = float(words[2])
        elif words[0] == "RESISTANCE":
            layers[name]["ohms"] = float(words[1])
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            layers[name]["limit_ma"] = float(words[2])
    return {name: values for name, values in layers.items()
            if values.get("type") in ("ROUTING", "CUT") and "ohms" in values}


def node_key(name):
    match = re.fullmatch(r"(ITermNode|BPinNode|Node)_(\w+?)_(-?\d+)_(-?\d+)", name)
    if not match:
        raise ValueError(name)
    return match.group(1), (match.group(2), int(match.group(3)), int(match.group(4)))


def read_resistors(path):
    resistors = {}
    with path.open() as spice:
        for line in spice:
            if not line.startswith("R"):
                continue
            words = line.split()
            if len(words) != 4 or not words[3].startswith("R="):
                raise ValueError(line.strip())
            kind0, key0 = node_key(words[1])
            kind1, key1 = node_key(words[2])
            terminal = kind0 != "Node" or kind1 != "Node"
            pair = frozenset((key0, key1))
            ohms = float(words[3][2:])
            if not terminal and pair in resistors and resistors[pair][0] != ohms:
                raise ValueError(f"two resistors of different value join the same nodes: {line.strip()}")
            resistors[pair] = (ohms, terminal)
    return resistors


def cut_between(technology, lower, upper):
    names = list(technology)
    low, high = names.index(lower), names.index(upper)
    if high != low + 2 or technology[names[low + 1]]["type"] != "CUT":
        raise ValueError(f"no single cut layer between {lower} and {upper}")
    return names[low + 1]


class DrawnShapes:
    kinds = {"FOLLOWPIN": "rail", "STRIPE": "strap", "RING": "ring", "VIA": "via metal", "DRCFILL": "fill"}

    def __init__(self, path, units):
        self.bucket = bucket_um * units
        self.wires = {}
        self.vias = {}
        with path.open() as table:
            for number, line in enumerate(table, 1):
                words = line.split()
                try:
                    if words[0] in ("wire", "pin") and len(words) == 7:
                        box = tuple(int(word) for word in words[2:6])
                        width = min(box[2] - box[0], box[3] - box[1])
                        kind = self.kinds.get(words[6], words[6].lower()) if words[0] == "wire" else f"pin of {words[6]}"
                        if width > 0:
                            self.add(self.wires, words[1], (*box, width, kind))
                    elif words[0] == "via" and len(words) == 7:
                        self.add(self.vias, words[1], (*(int(word) for word in words[3:7]), int(words[2])))
                    else:
                        raise ValueError
                except (ValueError, IndexError):
                    raise ValueError(f"{path.name} line {number} is not understood: {line.strip()}")
        if not self.wires or not self.vias:
            raise ValueError(f"{path.name} lists no wire or no via")

    def add(self, index, layer, shape):
        buckets = index.setdefault(layer, {})
        for column in range(shape[0] // self.bucket, shape[2] // self.bucket + 1):
            for row in range(shape[1] // self.bucket, shape[3] // self.bucket + 1):
                buckets.setdefault((column, row), []).append(shape)

    def near(self, index, layer, left, bottom, right, top):
        buckets = index.get(layer, {})
        found = {}
        for column in range(int(left // self.bucket), int(right // self.bucket) + 1):
            for row in range(int(bottom // self.bucket), int(top // self.bucket) + 1):
                for shape in buckets.get((column, row), ()):
                    found[id(shape)] = shape
        return list(found.values())

    def narrowest_along(self, layer, start, end):
        # where shapes overlap the metal is at least as wide as the widest of them, and the piece is
        # held to the narrowest such width along its length
        (x0, y0), (x1, y1) = start, end
        shapes = self.near(self.wires, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        breaks = {0.0, 1.0}
        for shape in shapes:
            for edge, origin, delta in ((shape[0], x0, x1 - x0), (shape[2], x0, x1 - x0),
                                        (shape[1], y0, y1 - y0), (shape[3], y0, y1 - y0)):
                if delta and 0 < (edge - origin) / delta < 1:
                    breaks.add((edge - origin) / delta)
        breaks = sorted(breaks)
        narrowest = None
        for t in breaks + [(a + b) / 2 for a, b in zip(breaks, breaks[1:])]:
            x, y = x0 + t * (x1 - x0), y0 + t * (y1 - y0)
            under = [shape for shape in shapes if shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]]
            if not under:
                return None
            widest = max(under, key=lambda shape: shape[4])
            if narrowest is None or widest[4] < narrowest[4]:
                narrowest = widest
        return narrowest

    def vias_near(self, layer, start, end, reach):
        left, right = max(start[0], end[0]) - reach, min(start[0], end[0]) + reach
        bottom, top = max(start[1], end[1]) - reach, min(start[1], end[1]) + reach
        return [via for via in self.near(self.vias, layer, left, bottom, right, top)
                if via[0] <= right and via[2] >= left and via[1] <= top and via[3] >= bottom]


def place(shape, units):
    return f"({shape[0] / units:.2f}, {shape[1] / units:.2f}) - ({shape[2] / units:.2f}, {shape[3] / units:.2f})"


def judge_elements(net, out, technology, units, scale):
    resistors = read_resistors(out / f"{net}.sp")
    shapes = DrawnShapes(out / f"{net}.shapes", units)
    reach = via_reach_um * units
    worst = {"segment": None, "via": None}
    by_layer = {}
    counts = {"segment": 0, "via": 0, "terminal": 0}
    with (out / f"{net}.current.csv").open() as table:
        rows = csv.reader(table)
        header = next(rows)
        if header[0] != "Node0 Layer" or header[-1] != "Current":
            raise ValueError(f"unexpected header in {net}.current.csv: {header}")
        for row in rows:
            if len(row) != 7:
                raise ValueError(f"{net}.current.csv line {rows.line_num} is not understood: {','.join(row)}")
            layer0, x0, y0, layer1, x1, y1, current = row
            key0 = (layer0, round(float(x0) * units), round(float(y0) * units))
            key1 = (layer1, round(float(x1) * units), round(float(y1) * units))
            pair = frozenset((key0, key1))
            if pair not in resistors:
                raise ValueError(f"{net}: no resistor for {','.join(row)}")
            ohms, terminal = resistors[pair]
            if terminal:
                counts["terminal"] += 1
                continue
            amps = abs(float(current)) * scale
            where = f"({float(x0):.2f}, {float(y0):.2f}) to ({float(x1):.2f}, {float(y1):.2f})"
            if layer0 == layer1:
                shape = shapes.narrowest_along(layer0, key0[1:], key1[1:])
                if shape is None:
                    raise ValueError(f"{net}: the {layer0} piece {where} lies outside every drawn {layer0} shape")
                width = shape[4] / units
                density = amps * 1000 / width
                kind, layer, limit = "segment", layer0, technology[layer0]["limit_ma"]
                detail = f"{shape[5]} {place(shape, units)}, {width:g} um wide, {density:.3f} mA/um"
            else:
                layer = cut_between(technology, *sorted((layer0, layer1), key=list(technology).index))
                cuts = technology[layer]["ohms"] / ohms
                if abs(cuts - round(cuts)) > 0.01 * cuts:
                    raise ValueError(f"{net}: via at {','.join(row)} has {cuts:.3f} cuts")
                cuts = round(cuts)
                drawn = shapes.vias_near(layer, key0[1:], key1[1:], reach)
                drawn_cuts = sum(via[4] for via in drawn)
                if drawn_cuts < cuts:
                    raise ValueError(f"{net}: the {layer} via {where} has {cuts} cuts in the solver, "
                                     f"but the drawn {layer} vias within {via_reach_um:g} um of it have {drawn_cuts}")
                middle = ((key0[1] + key1[1]) / 2, (key0[2] + key1[2]) / 2)
                nearest = min(drawn, key=lambda via: max(via[0] - middle[0], middle[0] - via[2],
                                                         via[1] - middle[1], middle[1] - via[3]))
                density = amps * 1000 / cuts
                kind, limit = "via", technology[layer]["limit_ma"]
                detail = (f"{cuts} cut{'s' if cuts > 1 else ''} (drawn via of {nearest[4]} at {place(nearest, units)}), "
                          f"{density:.3f} mA per cut")
            counts[kind] += 1
            ratio = 100 * density / limit
            report = (ratio, f"{layer} {where}, {detail}, {ratio:.1f}% of {limit:g}")
            if worst[kind] is None or ratio > worst[kind][0]:
                worst[kind] = report
            if layer not in by_layer or ratio > by_layer[layer][0]:
                by_layer[layer] = report
    return worst, by_layer, counts


def worst_terminal(net, out):
    worst = None
    with (out / f"{net}.voltage.csv").open() as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            volts = float(row[5])
            drop = supply_volts - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0]}/{row[1]} at ({float(row[3]):.2f}, {float(row[4]):.2f})")
    if worst is None:
        raise ValueError(f"{net}.voltage.csv lists no terminal")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the database")
    parser.add_argument("--activity", default="", help="VCD or SAIF of the sustained workload on the final netlist")
    parser.add_argument("--scope", default="", help="instance path of the chip inside the activity file")
    parser.add_argument("--instance-power", default="",
                        help="the workload's power by instance (TSV: instance ... total_w), as the sign-off power run writes it")
    parser.add_argument("--pads", default="", help="comma-separated supply pads to use as sources; default every core supply pad")
    parser.add_argument("--narrow", type=float, default=0.0, metavar="UM",
                        help="fault case: cut each source pad's strap down to this width")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    lef = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
    for path, what in ((Path(args.db), "database"), (lef, "technology LEF")):
        if not path.is_file():
            fail(f"no {what} {path}")
    if not Path(args.spef).is_file():
        fail(f"no SPEF {args.spef}")
    if args.activity and (not Path(args.activity).is_file() or not args.scope):
        fail(f"activity file {args.activity} missing, or no --scope given")
    if args.instance_power and not Path(args.instance_power).is_file():
        fail(f"no instance power file {args.instance_power}")
    technology = read_technology(lef)
    unlimited = [name for name, values in technology.items() if "limit_ma" not in values and name != "Cont"]
    if unlimited:
        fail(f"no DCCURRENTDENSITY in the technology LEF for {' '.join(unlimited)}")

    # solve at the workload's own power, then scale
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*"):
        stale.unlink()
    environment = dict(os.environ,
                       GRID_DB=args.db, GRID_SPEF=args.spef, GRID_ACTIVITY=args.activity,
                       GRID_SCOPE=args.scope, GRID_INSTANCE_POWER=args.instance_power, GRID_PADS=args.pads, GRID_OUT=str(out),
                       GRID_NARROW=str(args.narrow),
                       GRID_OHMS=" ".join(f"{name} {values['ohms']}" for name, values in technology.items()))
    command = ["openroad", "-exit", "-no_init", "-threads", "4", str(root / "scripts/power_grid_report.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {args.timeout} s")
    log = result.stdout + result.stderr
    (out / "grid.log").write_text(log)
    if result.returncode != 0 or re.search(r"^Error|\[ERROR", log, re.M):
        print("\n".join(log.splitlines()[-15:]))
        fail(f"openroad stopped (exit {result.returncode}), see {out / 'grid.log'}")

    units_match = re.search(r"^units (\d+)$", log, re.M)
    activity = re.search(r"^activity: (.*)$", log, re.M)
    power_report = out / "power.rpt"
    if not power_report.is_file():
        fail(f"openroad wrote no {power_report}")
    total_match = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", power_report.read_text(), re.M)
    if not units_match or not activity or not total_match:
        fail("grid.log or power.rpt lacks the units, activity or total power line")
    units = int(units_match.group(1))
    sta_watts = float(total_match.group(1))
    if args.instance_power:
        instance_match = re.search(r"^instance power: (\d+) instances, total (\S+) W$", log, re.M)
        if not instance_match:
            fail("grid.log lacks the instance power line")
        sta_watts = float(instance_match.group(2))
    estimate = "default" in activity.group(1)

    print(f"database {args.db}, slow corner at {supply_volts} V, parasitics from {args.spef}")
    print(f"activity {activity.group(1)}")
    print(f"power of cells and SRAMs {sta_watts * 1000:.2f} mW, reported at {args.scale} times: the grid is linear, so drops and currents are scaled from the solution at 1.0")
    for line in log.splitlines():
        if line.startswith(("source ", "fault: ", "instance power")):
            print(line)

    misses = []
    rows = []
    layers = {}
    for net in ("VDD", "VSS"):
        report = re.search(
            rf"Net\s+: {net}\n.*?Total power\s+: (\S+) W.*?Worstcase IR drop: (\S+) V", log, re.S)
        if not report:
            fail(f"no IR report for {net} in grid.log")
        grid_watts = float(report.group(1))
        drop_mv = float(report.group(2)) * 1000 * args.scale
        drop_pct = 100 * drop_mv / 1000 / supply_volts
        if grid_watts < 0.99 * sta_watts:
            misses.append(f"{net} reaches cells of {grid_watts * 1000:.2f} mW of {sta_watts * 1000:.2f} mW")
        try:
            worst, by_layer, counts = judge_elements(net, out, technology, units, args.scale)
            terminal_drop, terminal = worst_terminal(net, out)
        except OSError as error:
            fail(f"openroad left no readable result: {error}")
        except (ValueError, KeyError, StopIteration) as error:
            fail(f"cannot judge the solution: {error}")
        if counts["segment"] == 0 or counts["via"] == 0:
            fail(f"{net}: no segment or no via in the current table")
        print(f"{net}: total current {grid_watts / supply_volts * args.scale * 1000:.1f} mA, "
              f"worst drop {drop_mv:.2f} mV ({drop_pct:.2f}% of {supply_volts} V)")
        print(f"{net}: worst node {terminal} drops {terminal_drop * 1000 * args.scale:.2f} mV")
        print(f"{net}: worst segment {worst['segment'][1]}")
        print(f"{net}: worst via {worst['via'][1]}")
        print(f"{net}: {counts['segment']} segments and {counts['via']} vias judged, each at the drawn shape or via "
              f"it lies in, {counts['terminal']} pin connections left out")
        for layer in technology:
            if layer in by_layer:
                print(f"{net}: worst on {by_layer[layer][1]}")
                layers.setdefault(layer, {})[net] = by_layer[layer][0]
                if by_layer[layer][0] > density_limit_pct:
                    misses.append(f"{net} {layer} at {by_layer[layer][0]:.1f}% of its DC limit "
                                  f"(limit {density_limit_pct:g}%), {by_layer[layer][1]}")
        if drop_pct > drop_limit_pct:
            misses.append(f"{net} drops {drop_pct:.2f}% (limit {drop_limit_pct}%)")
        rows.append((net, drop_pct, worst["segment"][0], worst["via"][0]))

    print(f"{'rail':<6}{'drop %':>8}{'segment %':>11}{'via %':>8}")
    for net, drop_pct, segment, via in rows:
        print(f"{net:<6}{drop_pct:>8.2f}{segment:>11.1f}{via:>8.1f}")
    print(f"{'layer':<10}{'VDD %':>8}{'VSS %':>8}")
    for layer, ratios in layers.items():
        print(f"{layer:<10}" + "".join(f"{ratios[net]:>8.1f}" if net in ratios else f"{'-':>8}" for net in ("VDD", "VSS")))
    note = " (estimate: default activity, no workload file)" if estimate else ""
    if misses:
        fail("; ".join(misses) + note)
    print(f"POWER GRID PASS: drop and current density within limits at {args.scale} times the power{note}")


if __name__ == "__main__":
    main()
