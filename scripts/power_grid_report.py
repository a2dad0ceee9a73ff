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
            resistors[frozenset((key0, key1))] = (float(words[3][2:]), terminal)
    return resistors


def cut_between(technology, lower, upper):
    names = list(technology)
    low, high = names.index(lower), names.index(upper)
    if high != low + 2 or technology[names[low + 1]]["type"] != "CUT":
        raise ValueError(f"no single cut layer between {lower} and {upper}")
    return names[low + 1]


def judge_elements(net, out, technology, units, scale, narrow_wires):
    resistors = read_resistors(out / f"{net}.sp")
    worst = {"segment": None, "via": None}
    counts = {"segment": 0, "via": 0, "terminal": 0, "sliver": 0}
    sliver_amps = 0.0
    with (out / f"{net}.current.csv").open() as table:
        rows = csv.reader(table)
        header = next(rows)
        if header[0] != "Node0 Layer" or header[-1] != "Current":
            raise ValueError(f"unexpected header in {net}.current.csv: {header}")
        for row in rows:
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
            if layer0 == layer1:
                # the solver measures a piece along its longer side, which gives the narrowest width here
                length = max(abs(key0[1] - key1[1]), abs(key0[2] - key1[2]))
                width = technology[layer0]["ohms"] * length / ohms / units
                # pieces where shapes overlap can be nanometres wide, and the metal there is at least the layer's minimum
                middle = ((key0[1] + key1[1]) / 2, (key0[2] + key1[2]) / 2)
                drawn_narrow = any(name == layer0 and left <= middle[0] <= right and bottom <= middle[1] <= top
                                   for name, left, bottom, right, top in narrow_wires)
                if width < technology[layer0]["width"] and not drawn_narrow:
                    counts["sliver"] += 1
                    sliver_amps = max(sliver_amps, amps)
                    width = technology[layer0]["width"]
                density = amps * 1000 / width
                kind, layer, limit = "segment", layer0, technology[layer0]["limit_ma"]
                detail = f"{width:.2f} um wide, {density:.3f} mA/um"
            else:
                layer = cut_between(technology, *sorted((layer0, layer1), key=list(technology).index))
                cuts = technology[layer]["ohms"] / ohms
                if abs(cuts - round(cuts)) > 0.01 * cuts:
                    raise ValueError(f"{net}: via at {','.join(row)} has {cuts:.3f} cuts")
                density = amps * 1000 / round(cuts)
                kind, limit = "via", technology[layer]["limit_ma"]
                detail = f"{round(cuts)} cuts, {density:.3f} mA per cut"
            counts[kind] += 1
            ratio = 100 * density / limit
            if worst[kind] is None or ratio > worst[kind][0]:
                where = f"({float(x0):.2f}, {float(y0):.2f}) to ({float(x1):.2f}, {float(y1):.2f})"
                worst[kind] = (ratio, f"{layer} {where}, {detail}, {ratio:.1f}% of {limit:g}")
    return worst, counts, sliver_amps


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
    parser.add_argument("--db", default="build/flow/final.odb")
    parser.add_argument("--spef", default="", help="parasitics of the database; else estimated from placement")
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
    if args.spef and not Path(args.spef).is_file():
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
    total_match = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", (out / "power.rpt").read_text(), re.M)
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

    print(f"database {args.db}, slow corner at {supply_volts} V, parasitics {'from ' + args.spef if args.spef else 'estimated from placement'}")
    print(f"activity {activity.group(1)}")
    print(f"power of cells and SRAMs {sta_watts * 1000:.2f} mW, reported at {args.scale} times: the grid is linear, so drops and currents are scaled from the solution at 1.0")
    for line in log.splitlines():
        if line.startswith(("source ", "fault: ", "instance power")):
            print(line)

    misses = []
    rows = []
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
            narrow_wires = [(words[2], *map(int, words[3:7])) for words in
                            (line.split() for line in log.splitlines() if line.startswith(f"narrow {net} "))]
            worst, counts, sliver_amps = judge_elements(net, out, technology, units, args.scale, narrow_wires)
            terminal_drop, terminal = worst_terminal(net, out)
        except (ValueError, KeyError, StopIteration) as error:
            fail(f"unreadable result: {error}")
        if counts["segment"] == 0 or counts["via"] == 0:
            fail(f"{net}: no segment or no via in the current table")
        print(f"{net}: total current {grid_watts / supply_volts * args.scale * 1000:.1f} mA, "
              f"worst drop {drop_mv:.2f} mV ({drop_pct:.2f}% of {supply_volts} V)")
        print(f"{net}: worst node {terminal} drops {terminal_drop * 1000 * args.scale:.2f} mV")
        print(f"{net}: worst segment {worst['segment'][1]}")
        print(f"{net}: worst via {worst['via'][1]}")
        print(f"{net}: {counts['segment']} segments and {counts['via']} vias judged")
        print(f"{net}: {counts['sliver']} pieces narrower than their layer's minimum width are judged at that width "
              f"(largest current {sliver_amps * 1000:.3f} mA), {counts['terminal']} pin connections left out")
        if drop_pct > drop_limit_pct:
            misses.append(f"{net} drops {drop_pct:.2f}% (limit {drop_limit_pct}%)")
        for kind in ("segment", "via"):
            if worst[kind][0] > density_limit_pct:
                misses.append(f"{net} {kind} at {worst[kind][0]:.1f}% of its DC limit (limit {density_limit_pct}%)")
        rows.append((net, drop_pct, worst["segment"][0], worst["via"][0]))

    print(f"{'rail':<6}{'drop %':>8}{'segment %':>11}{'via %':>8}")
    for net, drop_pct, segment, via in rows:
        print(f"{net:<6}{drop_pct:>8.2f}{segment:>11.1f}{via:>8.1f}")
    note = " (estimate: default activity, no workload file)" if estimate else ""
    if misses:
        fail("; ".join(misses) + note)
    print(f"POWER GRID PASS: drop and current density within limits at {args.scale} times the power{note}")


main()
