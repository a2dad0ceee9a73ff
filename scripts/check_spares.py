import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_session import failure, read_block  # noqa: E402

LINK_SIDES = "nesw"
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
LOCKUP_MASTER = "sg13g2_dllrq_1"
CORE_CLOCK_SOURCE = "u_pad_core_clk"
LINK_CLOCK_SOURCE = "u_core.u_link_clock_mux.u_cell"
SCAN_ENABLE_ROOT = "scan_enable_root"
BUFFERS = ("sg13g2_buf_",)
DELAYS = ("sg13g2_dlygate",)
INVERTERS = ("sg13g2_inv_",)
NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_tie", "sg13g2_antenna")
PLAN_NAMES = ("spare_clusters", "spare_cluster_cells", "spare_link_cells", "spare_link_registers",
              "spare_link_core_registers", "spare_register_master", "spare_cluster_radius", "spare_reach")
FANOUT_LIMIT = 8
MAX_DEPTH = 64

CLUSTER_NAME = re.compile(r"spare_(\d{2,})_")
LINK_NAME = re.compile(r"spare_link_([a-z])_")
SCAN_IN_PAD = re.compile(r"u_pad_scan_in_\d+$")
SCAN_OUT_PAD = re.compile(r"u_pad_scan_out_\d+$")


fail = failure("SPARES")


# plan
def read_plan(path):
    if not Path(path).is_file():
        fail(f"no plan {path}")
    values = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        number = index + 1
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(.+)", line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        name, value = match.groups()
        if value == "{":
            words = []
            while index < len(lines) and lines[index].strip() != "}":
                words += lines[index].split()
                index += 1
            if index == len(lines):
                fail(f"{path}:{number}: no closing brace for {name}")
            index += 1
            values[name] = words
        elif value.startswith("{") and value.endswith("}"):
            words = value[1:-1].split()
            values[name] = words
        else:
            words = [value]
            values[name] = value
        if any(set(word) & set('{}[]$";#\\ \t') for word in words):
            fail(f"{path}:{number}: cannot read the value of {name}")
    missing = [name for name in PLAN_NAMES if name not in values]
    if missing:
        fail(f"{path} does not set {', '.join(missing)}")

    def pairs(name):
        words = values[name]
        if len(words) % 2:
            raise ValueError(f"{name} is not a list of master and count pairs")
        return {master: int(count) for master, count in zip(words[::2], words[1::2])}

    try:
        plan = {
            "clusters": int(values["spare_clusters"]),
            "mix": pairs("spare_cluster_cells"),
            "link_mix": pairs("spare_link_cells"),
            "link_registers": int(values["spare_link_registers"]),
            "link_core_registers": int(values["spare_link_core_registers"]),
            "register": values["spare_register_master"],
            "radius": float(values["spare_cluster_radius"]),
            "reach": float(values["spare_reach"]),
        }
    except (TypeError, ValueError) as error:
        fail(f"{path}: {error}")
    if plan["register"] not in plan["mix"]:
        fail(f"{path}: the cluster mix holds no {plan['register']}")
    return plan


# netlist tracing
def family(master, register):
    # repair may size a spare register that drives a long scan hop, so registers count by function
    if master.startswith(register.rsplit("_", 1)[0] + "_"):
        return register
    return master


def starts(name, prefixes):
    return name.startswith(prefixes)


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def single_driver(iterm):
    net = iterm.getNet()
    if net is None:
        return None, "is unconnected"
    found = drivers(net)
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(found) != 1 or ports:
        return None, f"has {len(found) + len(ports)} drivers on {net.getName()}"
    return found[0], None


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def trace_back(iterm, passes, accept):
    for _ in range(MAX_DEPTH):
        driver, error = single_driver(iterm)
        if error:
            return f"{pin_name(iterm)} {error}"
        inst = driver.getInst()
        if accept(driver):
            return None
        master = inst.getMaster().getName()
        if not passes(master):
            return f"reaches {pin_name(driver)} ({master})"
        iterm = inst.findITerm("A")
        if iterm is None:
            return f"reaches {pin_name(driver)} ({master}), which has no input A"
    return f"is more than {MAX_DEPTH} cells deep"


def tied(iterm, tie_master):
    driver, error = single_driver(iterm)
    if error:
        return False
    return driver.getInst().getMaster().getName() == tie_master


def chain_successor(iterm):
    nets = [iterm.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for load in loads(net):
            inst = load.getInst()
            master = inst.getMaster().getName()
            pin = load.getMTerm().getName()
            if pin == "SCD" or master == LOCKUP_MASTER and pin == "D":
                return True
            if pin == "c2p" and SCAN_OUT_PAD.match(inst.getName()):
                return True
            if starts(master, BUFFERS + DELAYS):
                output = inst.findITerm("X")
                if output is not None:
                    nets.append(output.getNet())
    return False


def chain_predecessor(driver):
    inst = driver.getInst()
    master = inst.getMaster().getName()
    pin = driver.getMTerm().getName()
    if pin == "Q" and (starts(master, ("sg13g2_sdf", "sg13g2_df")) or master == LOCKUP_MASTER):
        return True
    return pin == "p2c" and SCAN_IN_PAD.match(inst.getName()) is not None


def is_register(inst):
    return inst.getMaster().findMTerm("CLK") is not None


def is_pad_buffer(inst):
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        return False
    source = inst.findITerm("A")
    if source is None or source.getNet() is None:
        return False
    return any(driver.getInst().getMaster().isPad() for driver in drivers(source.getNet()))


def centre(inst, units):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units


# the groups by place, with the unit whose cells surround each, for the integration notes
def write_table(args, block, units, groups, centroids, keys):
    core = block.getCoreArea()
    origin = (core.xMin() / units, core.yMin() / units)
    size = (core.dx() / units, core.dy() / units)
    cells = []
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_") or not name.startswith("u_core.") or not inst.getMaster().isCore():
            continue
        parts = name.split(".")
        unit = ".".join(parts[1:3]) if parts[1] == "u_thread_pipeline" and len(parts) > 3 else parts[1]
        cells.append((centre(inst, units), unit))
    rows = []
    for key in keys:
        if key not in centroids:
            continue
        x, y = centroids[key]
        near = {}
        for (cx, cy), unit in cells:
            if abs(cx - x) <= 60 and abs(cy - y) <= 60:
                near[unit] = near.get(unit, 0) + 1
        unit = max(near, key=near.get) if near else "none"
        column = min(2, int(3 * (x - origin[0]) / size[0]))
        row = min(2, int(3 * (y - origin[1]) / size[1]))
        region = (["south", "middle", "north"][row] + " " + ["west", "centre", "east"][column]).replace(
            "middle centre", "centre")
        members = groups.get(key, [])
        registers = [inst for inst in members if is_register(inst)]
        link = sum(1 for inst in registers if inst.getName().startswith(f"{key}_link_"))
        unit = ".".join(part[2:] if part.startswith("u_") else part for part in unit.split("."))
        rows.append((key, f"{x - origin[0]:.0f}, {y - origin[1]:.0f}", region, unit,
                     len(members) - len(registers), len(registers) - link, link))
    lines = [f".. generated by scripts/check_spares.py from the final database of run {args.run}; edit the "
             "script or the layout, not this table", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Group", "     - Centre from the core's lower left (um)", "     - Region of the core",
             "     - Cells around it", "     - Logic cells, buffers and delay cells",
             "     - Registers on core_clk", "     - Registers on link_clk"]
    for key, place, region, unit, logic, core_registers, link_registers in rows:
        lines += [f"   * - ``{key}``", f"     - {place}", f"     - {region}", f"     - ``{unit}``",
                  f"     - {logic}", f"     - {core_registers}", f"     - {link_registers}"]
    Path(args.table).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/revb/flow/final.odb")
    parser.add_argument("--plan", default="flow/revb.tcl")
    parser.add_argument("--report", default="build/checks/spares.rpt")
    parser.add_argument("--table", help="the groups as a table for the integration notes")
    parser.add_argument("--run", default="", help="the run named in the table's comment")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    _, block = read_block(args.db, fail)
    units = block.getDbUnitsPerMicron()
    register = plan["register"]
    findings = []

    # spares by group
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        master = inst.getMaster().getName()
        if starts(master, ("sg13g2_tie",)):
            continue
        link = LINK_NAME.match(name)
        cluster = CLUSTER_NAME.match(name)
        if link and link.group(1) in LINK_SIDES:
            key = f"spare_link_{link.group(1)}"
        elif cluster and int(cluster.group(1)) < plan["clusters"]:
            key = f"spare_{int(cluster.group(1)):02d}"
        else:
            findings.append(f"{name} ({master}) belongs to no planned cluster or link port")
            continue
        groups.setdefault(key, []).append(inst)
    if not groups:
        fail(f"no spare cell in {args.db}")

    # counts by master
    cluster_keys = [f"spare_{index:02d}" for index in range(plan["clusters"])]
    link_keys = [f"spare_link_{side}" for side in LINK_SIDES]
    expected = {key: dict(plan["mix"]) for key in cluster_keys}
    for key in link_keys:
        expected[key] = dict(plan["link_mix"])
        expected[key][register] = plan["link_registers"] + plan["link_core_registers"]
    totals = {}
    planned_totals = {}
    for key, want in expected.items():
        have = {}
        for inst in groups.get(key, []):
            master = family(inst.getMaster().getName(), register)
            have[master] = have.get(master, 0) + 1
            totals[master] = totals.get(master, 0) + 1
        for master, count in want.items():
            planned_totals[master] = planned_totals.get(master, 0) + count
        for master in sorted(set(want) | set(have)):
            if have.get(master, 0) != want.get(master, 0):
                findings.append(f"{key} holds {have.get(master, 0)} {master}, planned {want.get(master, 0)}")
    for master in sorted(set(totals) | set(planned_totals)):
        if totals.get(master, 0) != planned_totals.get(master, 0):
            findings.append(f"{totals.get(master, 0)} {master} in all, planned {planned_totals.get(master, 0)}")

    # cluster extent
    spares = [inst for key in expected for inst in groups.get(key, [])]
    rows = []
    centroids = {}
    for key in expected:
        members = groups.get(key, [])
        unplaced = [inst.getName() for inst in members if not inst.isPlaced()]
        if unplaced:
            findings.append(f"{key}: {len(unplaced)} cells not placed, first {unplaced[0]}")
        points = [centre(inst, units) for inst in members if inst.isPlaced()]
        if not points:
            rows.append(f"{key:<14} {'-':>10} {'-':>10} {0:>6} {'-':>10}")
            continue
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        farthest = max(math.hypot(px - x, py - y) for px, py in points)
        centroids[key] = (x, y)
        if farthest > plan["radius"]:
            findings.append(f"{key}: a member stands {farthest:.1f} um from the centroid, limit {plan['radius']} um")
        rows.append(f"{key:<14} {x:>10.2f} {y:>10.2f} {len(members):>6} {farthest:>10.2f}")

    # reach of the placed logic
    reach = 0.0
    reach_cell = None
    logic_count = 0
    if centroids:
        for inst in block.getInsts():
            master = inst.getMaster()
            if not master.isCore() or master.getType() != "CORE" or not inst.isPlaced():
                continue
            if starts(master.getName(), NOT_LOGIC) or inst.getName().startswith("spare_"):
                continue
            # the fixed buffers beside the pads stand on the core edge and take no part in an ECO
            if is_pad_buffer(inst):
                continue
            logic_count += 1
            x, y = centre(inst, units)
            nearest = min((math.hypot(x - cx, y - cy), key) for key, (cx, cy) in centroids.items())
            if nearest[0] > reach:
                reach = nearest[0]
                reach_cell = (inst.getName(), nearest[1])
        if logic_count == 0:
            findings.append("no placed logic cell to measure the reach on")
        elif reach > plan["reach"]:
            findings.append(f"{reach_cell[0]} stands {reach:.1f} um from the nearest cluster {reach_cell[1]}, "
                            f"limit {plan['reach']} um")

    # spare logic
    for inst in spares:
        if is_register(inst):
            continue
        name = inst.getName()
        if not inst.isDoNotTouch():
            findings.append(f"{name} is not dont_touch")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.getIoType() == "OUTPUT" and net is not None:
                others = [load for load in loads(net) if load.getInst().getId() != inst.getId()]
                ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
                if others or ports:
                    findings.append(f"{pin_name(iterm)} drives {len(others) + len(ports)} loads on {net.getName()}")
            elif iterm.getIoType() == "INPUT" and not tied(iterm, TIE_LOW):
                findings.append(f"{pin_name(iterm)} is not on a {TIE_LOW} net")
            elif iterm.getIoType() == "INPUT" and len(loads(net)) > FANOUT_LIMIT:
                findings.append(f"{pin_name(iterm)} shares its tie net {net.getName()} with {len(loads(net))} loads, "
                                f"over the fanout limit of {FANOUT_LIMIT}")

    # spare registers
    for key in cluster_keys + link_keys:
        for inst in groups.get(key, []):
            if not is_register(inst):
                continue
            name = inst.getName()
            source = LINK_CLOCK_SOURCE if name.startswith(f"{key}_link_") else CORE_CLOCK_SOURCE
            pins = {pin: inst.findITerm(pin) for pin in ("CLK", "D", "RESET_B", "SCE", "SCD", "Q")}
            missing = [pin for pin, iterm in pins.items() if iterm is None]
            if missing:
                findings.append(f"{name} has no pin {', '.join(missing)}")
                continue
            # a clock gate stops the trace, because a spare register must see every edge of its domain
            error = trace_back(pins["CLK"], lambda master: starts(master, BUFFERS + DELAYS + INVERTERS),
                               lambda driver: driver.getInst().getName() == source)
            if error:
                findings.append(f"{name}/CLK does not trace to {source}: {error}")
            if not tied(pins["D"], TIE_LOW):
                findings.append(f"{name}/D is not on a {TIE_LOW} net")
            if not tied(pins["RESET_B"], TIE_HIGH):
                findings.append(f"{name}/RESET_B is not on a {TIE_HIGH} net")
            error = trace_back(pins["SCE"], lambda master: starts(master, BUFFERS),
                               lambda driver: driver.getInst().getName() == SCAN_ENABLE_ROOT)
            if error:
                findings.append(f"{name}/SCE does not trace to {SCAN_ENABLE_ROOT}: {error}")
            error = trace_back(pins["SCD"], lambda master: starts(master, BUFFERS + DELAYS), chain_predecessor)
            if error:
                findings.append(f"{name}/SCD is not fed by a scan chain: {error}")
            if not chain_successor(pins["Q"]):
                findings.append(f"{name}/Q feeds no scan chain stage")

    # report
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / units / units
    by_type = ", ".join(f"{master} {totals[master]}" for master in sorted(totals))
    summary = [f"groups: {len(centroids)} placed, {plan['clusters']} clusters and {len(LINK_SIDES)} beside the link "
               f"transmitters planned, radius limit {plan['radius']} um",
               f"spare cells: {len(spares)} ({by_type})",
               f"spare cell area: {area:.1f} um2, tie cells not included",
               f"largest reach: {reach:.1f} um over {logic_count} placed logic cells"
               + (f", {reach_cell[0]} to {reach_cell[1]}" if reach_cell else "") + f", limit {plan['reach']} um",
               f"findings: {len(findings)}"]
    lines = [f"database {args.db}, plan {args.plan}",
             f"{'cluster':<14} {'x (um)':>10} {'y (um)':>10} {'cells':>6} {'far (um)':>10}"]
    lines += rows + summary + [f"  {finding}" for finding in findings]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    if args.table:
        write_table(args, block, units, groups, centroids, cluster_keys + link_keys)
    print("\n".join(summary + [f"  {finding}" for finding in findings[:10]]))
    if findings:
        fail(f"{len(findings)} findings, first {findings[0]}; see {args.report}")
    print(f"SPARES PASS: {len(spares)} spare cells ({by_type}), {len(centroids)} groups, "
          f"largest reach {reach:.1f} um, spare cell area {area:.1f} um2")


main()
