#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

# patterns in three parts: inputs at one half, at seven eighths and at one eighth, so that wide ANDs, ORs
# and comparisons also show both values
SEGMENT = 1536
WIDTH = 3 * SEGMENT
# a value with fewer ones or zeros than this may be a rare function that the patterns missed, so it is
# never matched by value
RARE = 16
MASK = (1 << WIDTH) - 1
# in functional mode the scan and test pins are held low, as the sign-off equivalence check holds them
HELD_LOW = ("u_pad_scan_en/p2c", "u_pad_test_mode/p2c")
FLOP_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp")
PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")


def fail(message):
    print(f"NETLIST ECO FAIL: {message}")
    sys.exit(1)


def plain(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_functions(liberty):
    text = Path(liberty).read_text()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        end = text.find("\n  cell", cell.end())
        body = text[cell.end(): end if end > 0 else len(text)]
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            match = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if match and "direction : output" in pin.group(2).replace('"', "").replace("  ", " "):
                outputs[pin.group(1)] = match.group(1)
        functions[cell.group(1)] = outputs
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "0":
        return "0"
    if expression.strip() == "1":
        return "MASK"
    return expression


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    cells = {}
    inputs = []
    outputs = []
    aliases = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire", "supply0", "supply1"):
            continue
        if words[0] in ("input", "output", "inout"):
            ranged = re.match(r"\s*\w+\s*\[(\d+):(\d+)\]\s*(.*)$", statement, re.S)
            names = [plain(name) for name in (ranged.group(3) if ranged else " ".join(words[1:])).split(",")]
            for name in names:
                bits = [name]
                if ranged:
                    high, low = int(ranged.group(1)), int(ranged.group(2))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (inputs if words[0] == "input" else outputs).extend(bits)
            continue
        if words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=", 1)
            aliases[plain(left)] = plain(right)
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unread statement in {path}: {' '.join(words)[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)", match.group(3)):
            connection = pin.group(2).strip()
            if connection.startswith("{"):
                bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", connection[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            elif connection:
                pins[pin.group(1)] = plain(connection)
        cells[plain(match.group(2))] = {"master": match.group(1), "pins": pins}
    return cells, inputs, outputs, aliases


class Netlist:
    def __init__(self, source, functions):
        path = source if isinstance(source, (str, Path)) else "the edited netlist"
        self.cells, self.inputs, self.outputs, aliases = read_netlist(source) if path == source else source
        self.functions = functions
        self.driver = {}
        self.loads = {}

        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        self.resolve = resolve
        for name, cell in self.cells.items():
            outputs = self.output_pins(cell["master"])
            for pin, net in list(cell["pins"].items()):
                net = resolve(net)
                cell["pins"][pin] = net
                if pin in outputs:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.aliases = {}
        self.forced = {}

    def output_pins(self, master):
        if master in self.functions:
            return set(self.functions[master]) | ({"Q"} if master.startswith(FLOP_PREFIXES) else set())
        if master.startswith("sg13g2_slgcp"):
            return {"GCLK"}
        if master.startswith("sg13g2_dllrq"):
            return {"Q"}
        if master.startswith("sg13g2_tie"):
            return {"L_HI", "L_LO"}
        if master.startswith("sg13g2_IOPad"):
            return {"p2c"}
        if master.startswith("RM_IHPSG13"):
            return {"A_DOUT", "B_DOUT"} | {f"A_DOUT[{i}]" for i in range(64)} | {f"B_DOUT[{i}]" for i in range(64)}
        return set()

    def kind(self, master):
        if master.startswith(FLOP_PREFIXES):
            return "flop"
        if master.startswith("sg13g2_tie"):
            return "tie"
        if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_dllrq", "sg13g2_dlh")):
            return "source"
        if master in self.functions and self.functions[master]:
            return "logic"
        return "source"

    def value(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in self.forced:
                self.values[net] = self.forced[net]
                stack.pop()
                continue
            if net in ("1'b0", "1'b1"):
                self.values[net] = 0 if net == "1'b0" else MASK
                stack.pop()
                continue
            if net not in self.driver:
                self.values[net] = free_value(net)
                stack.pop()
                continue
            name, pin = self.driver[net]
            cell = self.cells[name]
            kind = self.kind(cell["master"])
            if kind == "tie":
                self.values[net] = MASK if pin == "L_HI" else 0
            elif kind in ("flop", "source"):
                key = self.aliases.get(name, name) if kind == "flop" else f"{name}/{pin}"
                self.values[net] = 0 if key in HELD_LOW else free_value(key)
            else:
                missing = [cell["pins"][p] for p in inputs_of(self.functions[cell["master"]][pin])
                           if cell["pins"].get(p) not in self.values]
                missing = [m for m in missing if m is not None]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 200000:
                        fail(f"combinational loop through {net}")
                    continue
                environment = {"MASK": MASK}
                for p in inputs_of(self.functions[cell["master"]][pin]):
                    if p not in cell["pins"]:
                        fail(f"{name} ({cell['master']}) has no net on input {p}")
                    environment[p] = self.values[cell["pins"][p]]
                self.values[net] = eval(python_expression(self.functions[cell["master"]][pin]), environment) & MASK
            stack.pop()
        return self.values[net]

    # a register's clock: through buffers and inverters to a clock gate or a root
    def clock_of(self, net):
        enable = MASK
        gates = []
        for _ in range(200):
            if net not in self.driver:
                return net, enable, gates
            name, pin = self.driver[net]
            cell = self.cells[name]
            master = cell["master"]
            if master.startswith("sg13g2_slgcp"):
                enable &= self.value(cell["pins"]["GATE"]) | self.value(cell["pins"]["SCE"])
                gates.append(name)
                net = cell["pins"]["CLK"]
            elif master.startswith(PASS_CELLS) or master.startswith("sg13g2_IOPad"):
                net = cell["pins"]["A"] if "A" in cell["pins"] else cell["pins"].get("pad", net)
                if master.startswith("sg13g2_IOPad"):
                    return f"{name}/p2c", enable, gates
            elif master.startswith("sg13g2_mux2"):
                return f"{name}/X", enable, gates
            else:
                return f"{name}/{pin}", enable, gates
        fail(f"clock path too deep at {net}")

    def registers(self):
        found = {}
        for name, cell in self.cells.items():
            if not cell["master"].startswith(FLOP_PREFIXES):
                continue
            root, enable, gates = self.clock_of(cell["pins"]["CLK"])
            found[name] = {"d": cell["pins"]["D"], "reset": cell["pins"].get("RESET_B"), "root": root,
                           "enable": enable, "gates": gates}
        return found


def fanin(netlist, nets):
    # nets of the combinational cones behind the given nets, up to registers, macros and ports
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            continue
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if netlist.kind(cell["master"]) != "logic":
            continue
        stack.extend(n for p, n in cell["pins"].items() if p in inputs_of(netlist.functions[cell["master"]][pin]))
    return seen


def fanout(netlist, net):
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            cell = netlist.cells[load]
            if netlist.kind(cell["master"]) != "logic":
                continue
            stack.extend(n for p, n in cell["pins"].items() if p in netlist.output_pins(cell["master"]))
    return seen


def inputs_of(function):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", function)) - {"MASK"})


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > WIDTH - RARE


def free_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    source = random.Random(seed)
    half = source.getrandbits(SEGMENT)
    high = source.getrandbits(SEGMENT) | source.getrandbits(SEGMENT) | source.getrandbits(SEGMENT)
    low = source.getrandbits(SEGMENT) & source.getrandbits(SEGMENT) & source.getrandbits(SEGMENT)
    return half | high << SEGMENT | low << (2 * SEGMENT)


def odb_name(name):
    # the database escapes brackets of names that the netlist writes as escaped identifiers
    return name.replace("[", "\\[").replace("]", "\\]")


def successor(netlist, net):
    # the next element of a scan chain behind a flop's output, through buffers and delay cells: a scan
    # input, a lockup latch or a scan-out pad
    frontier = [net]
    seen = set()
    for _ in range(64):
        following = []
        for net in frontier:
            for load, pin in netlist.loads.get(net, []):
                master = netlist.cells[load]["master"]
                if (master.startswith("sg13g2_sdf") and pin == "SCD") or (master.startswith("sg13g2_dllrq") and pin == "D") \
                        or (master.startswith("sg13g2_IOPadOut") and load.startswith("u_pad_scan_out_")):
                    return load, pin
                if master.startswith(PASS_CELLS) and load not in seen:
                    seen.add(load)
                    pins = netlist.cells[load]["pins"]
                    following.append(pins["X" if "X" in pins else "Y"])
        if not following:
            return None
        frontier = following
    return None


def ordered(near, anywhere):
    # the nets beside a register first, then every other candidate
    return sorted(near) + sorted(set(anywhere) - set(near))


def trace_chains(netlist, registers):
    chains = []
    index = 0
    while f"u_pad_scan_in_{index}" in netlist.cells:
        chain = []
        net = netlist.cells[f"u_pad_scan_in_{index}"]["pins"]["p2c"]
        while True:
            step = successor(netlist, net)
            if step is None:
                fail(f"scan chain {index} ends without a scan-out pad after {len(chain)} flops")
            load, pin = step
            if load.startswith("u_pad_scan_out_"):
                break
            chain.append(load)
            net = netlist.cells[load]["pins"]["Q"]
        chains.append(chain)
        index += 1
    return chains


def disagreeing(edited, new, renamed):
    # registers whose next state, enable or reset differ between two netlists, by exact values
    edited_registers = edited.registers()
    new_registers = new.registers()
    for other, name in renamed.items():
        new_registers[name] = new_registers.pop(other)
    found = []
    for name, register in sorted(new_registers.items()):
        if name not in edited_registers:
            found.append(f"{name} is missing")
            continue
        before = edited_registers[name]
        if new.value(register["d"]) != edited.value(before["d"]) or register["enable"] != before["enable"] \
                or (register["reset"] and new.value(register["reset"]) != edited.value(before["reset"])):
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description="functional ECO between a placed netlist and a new synthesis")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--cut-points", action=argparse.BooleanOptionalAction, default=True)
    parser.add_argument("--frozen", help="file for the names that the sign-off's [frozen] table must let go")
    parser.add_argument("--verify", help="a netlist of the edited database, checked against the new one instead")
    parser.add_argument("--fresh-behind-added", action="store_true",
                        help="copy the new netlist's logic behind added registers instead of reusing old nets by value")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
    report = []

    # a rare value may be a wide function that no pattern turned on, so only constants from tie cells and
    # values that show both states are matched
    def remember(table, net):
        value = old.value(net)
        if rare(value):
            if net not in old.driver or old.kind(old.cells[old.driver[net][0]]["master"]) != "tie":
                return
        table.setdefault(value, net)

    # old signals by function; nets of the clock tree and scan paths are never reused
    by_value = {}
    for net in list(old.driver) + old.inputs:
        if net in old.driver:
            master = old.cells[old.driver[net][0]]["master"]
            if master.startswith(("sg13g2_slgcp", "sg13g2_dllrq", "sg13g2_IOPadOut")):
                continue
        remember(by_value, net)

    old_registers = old.registers()
    new_registers = new.registers()

    # synthesis merges registers of equal next state (the top bits of a binary and a Gray pointer), and not
    # always the same ones, so a released register that the new netlist lacks takes the value of its equal
    gone = sorted(set(old_registers) - set(new_registers))
    renamed = {}
    for name in gone:
        register = old_registers[name]
        module = name.rsplit(".", 1)[0]
        found = None
        for other, candidate in sorted(old_registers.items()):
            if other not in new_registers or not other.startswith(module + ".") or candidate["root"] != register["root"]:
                continue
            # equal when both next states agree with the one taken for the other's present state
            old.aliases[name] = other
            old.values = {}
            if old.value(candidate["d"]) == old.value(register["d"]) \
                    and old.value(candidate["reset"]) == old.value(register["reset"]) \
                    and old.clock_of(old.cells[other]["pins"]["CLK"])[1] == old.clock_of(old.cells[name]["pins"]["CLK"])[1]:
                found = other
                break
            del old.aliases[name]
        if found is None:
            # or the new netlist kept the other register of the pair under its own name
            for other, candidate in sorted(new_registers.items()):
                if other in old_registers or not other.startswith(module + ".") or candidate["root"] != register["root"]:
                    continue
                new.aliases[other] = name
                new.values = {}
                old.values = {}
                if new.value(candidate["d"]) == old.value(register["d"]):
                    found = other
                    renamed[other] = name
                    break
                del new.aliases[other]
            if found is None:
                fail(f"register {name} of the released netlist is not in the new one and has no equal")
            report.append(f"renamed {name} as {found} in the new netlist")
            continue
        report.append(f"merged {name} into {found}")
    if gone:
        old.values = {}
        new.values = {}
        old_registers = old.registers()
        new_registers = new.registers()
        for other, name in renamed.items():
            new_registers[name] = new_registers.pop(other)
        by_value = {}
        for net in list(old.driver) + old.inputs:
            if net in old.driver:
                master = old.cells[old.driver[net][0]]["master"]
                if master.startswith(("sg13g2_slgcp", "sg13g2_dllrq", "sg13g2_IOPadOut")):
                    continue
            remember(by_value, net)

    if args.verify:
        edited = Netlist(args.verify, functions)
        wrong = disagreeing(edited, new, renamed)
        for name in wrong[:20]:
            print(f"  {name}")
        if wrong:
            fail(f"{len(wrong)} registers of {args.verify} differ from the new netlist")
        Path(args.report).write_text(f"every register of {args.verify} agrees with {args.new}\n")
        print(f"NETLIST ECO PASS: every register of {args.verify} agrees with the new netlist")
        return

    # registers whose next state, enable, reset or clock changed
    changed = []
    added = []
    for name, register in sorted(new_registers.items()):
        if name not in old_registers or name in old.aliases:
            added.append(name)
            continue
        before = old_registers[name]
        differences = []
        if new.value(register["d"]) != old.value(before["d"]) or rare(new.value(register["d"])):
            differences.append("data")
        if register["enable"] != before["enable"]:
            differences.append("enable")
        if register["reset"] and new.value(register["reset"]) != old.value(before["reset"]):
            differences.append("reset")
        if differences:
            changed.append((name, differences))
    # a term that reads an added register can be too rare for the patterns to show (a grant that waits for
    # one state of the new register), so every net behind an added register is copied from the new netlist
    # and every register, macro pin and pad that reads one is rewired
    tainted = set()
    endpoint_pins = []
    if args.fresh_behind_added:
        for name in added:
            tainted |= fanout(new, new.cells[name]["pins"]["Q"])
        known = dict(changed)
        for name, register in sorted(new_registers.items()):
            if name in added:
                continue
            kinds = known.get(name, [])
            if register["d"] in tainted and "data" not in kinds:
                kinds = kinds + ["data"]
            if any(new.cells[gate]["pins"]["GATE"] in tainted for gate in register["gates"]) and "enable" not in kinds:
                kinds = kinds + ["enable"]
            if kinds and name not in known:
                changed.append((name, kinds))
            elif kinds:
                changed[[n for n, _ in changed].index(name)] = (name, kinds)
        changed.sort()
        for name, cell in sorted(new.cells.items()):
            if new.kind(cell["master"]) in ("logic", "flop", "tie") or cell["master"].startswith("sg13g2_slgcp"):
                continue
            outputs = new.output_pins(cell["master"])
            for pin, net in sorted(cell["pins"].items()):
                if pin in outputs or net not in tainted:
                    continue
                if name not in old.cells:
                    fail(f"{name} reads logic behind an added register and is not in the released netlist")
                endpoint_pins.append((name, pin, net))
        report.append(f"nets behind added registers: {len(tainted)}, macro and pad pins reading them: {len(endpoint_pins)}")
    report.append(f"registers: {len(new_registers)} in the new netlist, {len(added)} added, {len(changed)} changed")
    for name, differences in changed:
        report.append(f"changed {name}: {', '.join(differences)}")
    for name in added:
        report.append(f"added {name}")

    # cut points: a new net takes the place of an old one where forcing the old net to the new value makes
    # changed registers agree, since one changed signal (the queue's ready) reaches many registers through
    # logic that both netlists share; an added AND or OR term shows as a value inside or round the old one
    def state_of(name):
        gates = old_registers[name]["gates"]
        enable = MASK
        for gate in gates:
            enable &= old.value(old.cells[gate]["pins"]["GATE"]) | old.value(old.cells[gate]["pins"]["SCE"])
        return old.value(old_registers[name]["d"]), enable

    wanted = {name: (new.value(new_registers[name]["d"]), new_registers[name]["enable"]) for name, _ in changed}
    watched = {}
    for name, _ in changed:
        watched.setdefault(old_registers[name]["d"], []).append(name)
        for gate in old_registers[name]["gates"]:
            watched.setdefault(old.cells[gate]["pins"]["GATE"], []).append(name)

    def gain_of(other, value):
        # registers behind the old net that agree once it is forced, less those that agreed before
        cone = fanout(old, other)
        names = {name for net in cone if net in watched for name in watched[net]}
        before = sum(1 for name in names if state_of(name) == wanted[name])
        saved = {net: old.values.pop(net) for net in cone if net in old.values}
        old.forced[other] = value
        after = sum(1 for name in names if state_of(name) == wanted[name])
        del old.forced[other]
        for net in cone:
            old.values.pop(net, None)
        old.values.update(saved)
        return after - before

    cuts = []
    region = fanin(old, list(watched))
    region = [net for net in sorted(region) if net in old.driver and old.value(net) not in (0, MASK)]
    tried = set()
    while args.cut_points:
        unmatched = [net for net in fanin(new, [new_registers[name]["d"] for name, _ in changed]
                     + [new.cells[gate]["pins"]["GATE"] for name, _ in changed for gate in new_registers[name]["gates"]])
                     if net in new.driver and new.kind(new.cells[new.driver[net][0]]["master"]) == "logic"
                     and new.value(net) not in by_value and net not in tried]
        # widely read signals first, each against its nearest old net that contains it or lies inside it
        unmatched.sort(key=lambda net: (-len(new.loads.get(net, [])), net))
        best = None
        for net in unmatched:
            tried.add(net)
            value = new.value(net)
            nearest = []
            for other in region:
                if other in old.forced:
                    continue
                present = old.value(other)
                if (value & ~present) & MASK and (present & ~value) & MASK:
                    continue
                distance = bin(value ^ present).count("1")
                if distance <= WIDTH // 4:
                    nearest.append((distance, other))
            for distance, other in sorted(nearest)[:3]:
                gain = gain_of(other, value)
                if gain > 0:
                    best = (gain, other, net)
                    break
            if best:
                break
        if best is None:
            break
        gain, other, net = best
        original = old.value(other)
        cone = fanout(old, other)
        for name in cone:
            old.values.pop(name, None)
        old.forced[other] = new.value(net)
        cuts.append((other, net, original))
        report.append(f"cut point: old net {other} takes new net {net}, {gain} more registers agree")
    if cuts:
        old.values = {}
        changed = [(name, [kind for kind, same in (("data", state_of(name)[0] == wanted[name][0]),
                                                   ("enable", state_of(name)[1] == wanted[name][1])) if not same])
                   for name, _ in changed if state_of(name) != wanted[name]]
        report.append(f"after {len(cuts)} cut points, {len(changed)} registers still differ")
        # old nets are reused by the values they will have, but never from behind a cut, which would loop
        behind = set()
        for other, net, original in cuts:
            behind |= fanout(old, other)
        by_value = {}
        for net in list(old.driver) + old.inputs:
            if net in behind or net in old.forced:
                continue
            if net in old.driver:
                master = old.cells[old.driver[net][0]]["master"]
                if master.startswith(("sg13g2_slgcp", "sg13g2_dllrq", "sg13g2_IOPadOut")):
                    continue
            remember(by_value, net)

    # new logic: a new net reuses an old one of the same function, or is built from the new netlist's cell
    cells = []
    net_map = {}
    counter = [0]

    def build(net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in net_map:
                stack.pop()
                continue
            value = new.value(net)
            tie = net in new.driver and new.kind(new.cells[new.driver[net][0]]["master"]) == "tie"
            if value in by_value and (tie or (not rare(value) and net not in tainted)):
                net_map[net] = by_value[value]
                stack.pop()
                continue
            if net not in new.driver:
                fail(f"new net {net} has no driver and no equal in the released netlist")
            name, pin = new.driver[net]
            cell = new.cells[name]
            if new.kind(cell["master"]) != "logic":
                fail(f"new net {net} comes from {cell['master']} {name}, which the released netlist lacks")
            pending = [n for p, n in cell["pins"].items() if p != pin and n not in net_map]
            if pending:
                stack.extend(pending)
                continue
            counter[0] += 1
            created = f"{args.prefix}_net_{counter[0]}"
            net_map[net] = created
            connections = {p: (created if p == pin else net_map[n]) for p, n in cell["pins"].items()}
            cells.append((f"{args.prefix}_cell_{counter[0]}", cell["master"], connections, name))
            stack.pop()
        return net_map[net]

    # an added register's output keeps its name where the released netlist has no net of that name, which
    # an internal name of synthesis (_00100_) often has
    taken = set(old.driver) | set(old.loads) | set(old.inputs) | set(old.outputs)
    for index, name in enumerate(added):
        output = new.cells[name]["pins"]["Q"]
        net_map[output] = output if output not in taken else f"{args.prefix}_register_net_{index}"

    edits = []
    for name, differences in changed:
        register = new_registers[name]
        before = old_registers[name]
        if "reset" in differences:
            fail(f"{name}: a changed reset is not handled by this ECO")
        if "data" in differences:
            edits.append(("connect", name, "D", build(register["d"])))
        if "enable" in differences:
            if len(register["gates"]) != 1 or not before["gates"]:
                fail(f"{name}: enable changed behind {len(register['gates'])} gates")
            gate = new.cells[register["gates"][0]]
            enable = build(gate["pins"]["GATE"])
            edits.append(("gate", before["gates"][0], "GATE", enable))
    for name, pin, net in endpoint_pins:
        edits.append(("connect", name, pin, build(net)))

    # a cut whose new value is its old one with a term ANDed or ORed in keeps its released cone and gets
    # one gate for the term, else the new cone replaces it
    gates = (("sg13g2_and2_1", "A", "B", lambda o, g: o & g),
             ("sg13g2_nor2b_1", "B_N", "A", lambda o, g: o & ~g & MASK),
             ("sg13g2_or2_1", "A", "B", lambda o, g: o | g),
             ("sg13g2_nand2b_1", "A_N", "B", lambda o, g: (o | ~g) & MASK))
    for other, net, original in cuts:
        value = new.value(net)
        # the kept cone computes the old net under every other cut, which may lie upstream of it
        forced = old.forced.pop(other)
        old.values.pop(other, None)
        original = old.value(other)
        old.values.pop(other, None)
        old.forced[other] = forced
        term = None
        near = [net]
        for _ in range(4):
            following = []
            for candidate in near:
                if candidate not in new.driver or new.kind(new.cells[new.driver[candidate][0]]["master"]) != "logic":
                    continue
                name, pin = new.driver[candidate]
                following += [n for p, n in new.cells[name]["pins"].items() if p != pin]
            near = following
            for candidate in near:
                for master, old_pin, term_pin, combine in gates:
                    if term is None and candidate != net and not rare(new.value(candidate)) \
                            and combine(original, new.value(candidate)) == value:
                        term = (candidate, master, old_pin, term_pin)
            if term:
                break
        # the term may also stand anywhere else in the new netlist, such as a hold signal that other logic reads
        for candidate in ([] if term else sorted(new.driver)):
            if candidate == net or new.kind(new.cells[new.driver[candidate][0]]["master"]) not in ("logic", "flop") \
                    or rare(new.value(candidate)):
                continue
            for master, old_pin, term_pin, combine in gates:
                if combine(original, new.value(candidate)) == value:
                    term = (candidate, master, old_pin, term_pin)
                    break
            if term:
                break
        if term is None:
            edits.append(("move", other, None, build(net)))
            continue
        candidate, master, old_pin, term_pin = term
        counter[0] += 1
        created = f"{args.prefix}_net_{counter[0]}"
        cells.append((f"{args.prefix}_cell_{counter[0]}", master,
                      {old_pin: other, term_pin: build(candidate),
                       "Y" if master.endswith(("nor2b_1", "nand2b_1")) else "X": created}, net))
        edits.append(("move", other, "kept", created))
        report.append(f"cut point {other}: old cone kept, {master} with the new term {candidate}")

    flops = []
    for name in added:
        register = new_registers[name]
        if register["gates"]:
            fail(f"added register {name} sits behind a clock gate")
        cell = new.cells[name]
        root = register["root"]
        domain = "core" if "core_clk" in root else "link" if "link" in root else None
        if domain is None:
            fail(f"added register {name} has the clock root {root}")
        flops.append((name, domain, build(register["d"]), build(register["reset"]), net_map[cell["pins"]["Q"]]))

    # clock, reset and scan-enable nets of the added registers are chosen beside their own module's
    # registers of the same clock, and the registers go into the scan chain behind one of them
    chains = trace_chains(old, old_registers)
    chain_of = {flop: index for index, chain in enumerate(chains) for flop in chain}
    placements = []
    groups = {}
    for name, domain, d, reset, q in flops:
        module = re.sub(r"\.(u_\w+_sync|g_\w+\[\d+\]\.u_sync)$", "", name.rsplit(".", 1)[0])
        root = new_registers[name]["root"]
        siblings = sorted(other for other, register in old_registers.items()
                          if other.startswith(module + ".") and register["root"] == root and not register["gates"]
                          and old.cells[other]["master"].startswith("sg13g2_sdf"))
        if not siblings:
            fail(f"added register {name} has no ungated register of its clock in {module}")
        # any ungated leaf of the same clock may take the register when its own module's leaves are full
        clocks = sorted({old.cells[other]["pins"]["CLK"] for other in siblings}) + sorted(
            {old.cells[other]["pins"]["CLK"] for other, register in old_registers.items()
             if register["root"] == root and not register["gates"]} - {old.cells[other]["pins"]["CLK"] for other in siblings})
        enables = ordered({old.cells[other]["pins"]["SCE"] for other in siblings},
                          {cell["pins"]["SCE"] for cell in old.cells.values() if cell["master"].startswith("sg13g2_sdf")})
        reset_value = new.value(new_registers[name]["reset"])
        resets = ordered({old.cells[other]["pins"]["RESET_B"] for other in siblings},
                         {cell["pins"]["RESET_B"] for cell in old.cells.values() if cell["master"].startswith(FLOP_PREFIXES)})
        resets = [net for net in resets if old.value(net) == reset_value]
        if not resets:
            fail(f"added register {name} finds no reset net of its own function beside {module}")
        groups.setdefault((module, domain), []).append(name)
        placements.append((name, clocks, enables, resets))
    scan_edits = []
    lengths = {index: {"core": 0, "link": 0} for index in range(len(chains))}
    for index, chain in enumerate(chains):
        for flop in chain:
            if flop in old_registers:
                lengths[index]["core" if "core_clk" in old_registers[flop]["root"] else "link"] += 1
    for (module, domain), names in sorted(groups.items()):
        root = new_registers[names[0]]["root"]
        anchors = [flop for flop in sorted(chain_of) if flop.startswith(module + ".") and old_registers[flop]["root"] == root]
        if not anchors:
            fail(f"no scan flop of {module} on the {domain} clock to follow")
        # the shortest chain that passes this module takes the group
        anchor = min(anchors, key=lambda flop: (sum(lengths[chain_of[flop]].values()), flop))
        next_load, next_pin = successor(old, old.cells[anchor]["pins"]["Q"])
        scan_edits.append((anchor, next_load, next_pin, names))
        lengths[chain_of[anchor]][domain] += len(names)

    # gate edits are made once a gate, on every copy of it that shares its enable
    gate_edits = {}
    for kind, inst, pin, net in edits:
        if kind == "gate":
            gate_edits[inst] = net
    copies = []
    for inst, net in gate_edits.items():
        shared = old.cells[inst]["pins"]["GATE"]
        for load, load_pin in old.loads.get(shared, []):
            if load_pin == "GATE" and old.cells[load]["master"].startswith("sg13g2_slgcp"):
                copies.append((load, net))

    # old cells left without a load are removed, and with them the diodes on their nets
    loads = {net: [load for load in sinks if not old.cells[load[0]]["master"].startswith("sg13g2_antenna")]
             for net, sinks in old.loads.items()}
    rewired = [(inst, pin) for kind, inst, pin, net in edits if kind == "connect"] + [(inst, "GATE") for inst, net in copies]
    for inst, pin in rewired:
        net = old.cells[inst]["pins"][pin]
        loads[net] = [load for load in loads.get(net, []) if load != (inst, pin)]
    # the new cells, registers and rewired pins read old nets too
    for name, master, connections, origin in cells:
        outputs = new.output_pins(master)
        for pin, net in connections.items():
            if pin not in outputs:
                loads.setdefault(net, []).append((name, pin))
    for name, domain, d, reset, q in flops:
        loads.setdefault(d, []).append((name, "D"))
        loads.setdefault(reset, []).append((name, "RESET_B"))
    for kind, inst, pin, net in edits:
        if kind in ("connect", "move"):
            loads.setdefault(net, []).append((inst, pin or "moved"))
    for inst, net in copies:
        loads.setdefault(net, []).append((inst, "GATE"))
    ports = set(old.outputs)
    removed = []
    queue = [old.cells[inst]["pins"][pin] for inst, pin in rewired]
    for kind, other, pin, net in edits:
        if kind == "move" and pin != "kept":
            loads[other] = []
            queue.append(other)
    while queue:
        net = queue.pop()
        if loads.get(net) or net in ports or net not in old.driver:
            continue
        name, pin = old.driver[net]
        cell = old.cells[name]
        if old.kind(cell["master"]) not in ("logic", "tie") or name in removed:
            continue
        if any(loads.get(n) or n in ports for p, n in cell["pins"].items() if p in old.output_pins(cell["master"])):
            continue
        removed.append(name)
        for p, n in cell["pins"].items():
            if p in old.output_pins(cell["master"]):
                for load, load_pin in old.loads.get(n, []):
                    if old.cells[load]["master"].startswith("sg13g2_antenna"):
                        removed.append(load)
                continue
            loads[n] = [load for load in loads.get(n, []) if load[0] != name]
            queue.append(n)

    # nets that the edits create are marked with a plus sign, and every other net must exist
    created = {created for _, _, connections, _ in cells for created in connections.values()
               if created.startswith(f"{args.prefix}_net_")} | {flop[4] for flop in flops}

    def fresh(net):
        return ("+" if net in created else "") + odb_name(net)

    with open(args.edits, "w") as out:
        for name in removed:
            out.write(f"remove {odb_name(name)}\n")
        for name, master, connections, origin in cells:
            pins = " ".join(f"{p}={fresh(n)}" for p, n in sorted(connections.items()))
            out.write(f"cell {name} {master} {pins}\n")
        for (name, domain, d, reset, q), (_, clocks, enables, resets) in zip(flops, placements):
            out.write(f"flop {odb_name(name)} D={fresh(d)} Q=+{odb_name(q)} "
                      f"CLK={'|'.join(map(odb_name, clocks))} SCE={'|'.join(map(odb_name, enables))} "
                      f"RESET_B={'|'.join(map(odb_name, resets))}\n")
        for anchor, next_load, next_pin, names in scan_edits:
            out.write(f"scan {odb_name(anchor)} {odb_name(next_load)} {next_pin} {' '.join(map(odb_name, names))}\n")
        for kind, inst, pin, net in edits:
            if kind == "connect":
                out.write(f"connect {odb_name(inst)} {pin} {fresh(net)}\n")
            elif kind == "move":
                out.write(f"move {odb_name(inst)} {fresh(net)}\n")
        for inst, net in copies:
            out.write(f"connect {odb_name(inst)} GATE {odb_name(net)}\n")
    # the edits applied to a copy of the released netlist must give the new netlist's registers exactly
    edited_cells = {name: {"master": cell["master"], "pins": dict(cell["pins"])} for name, cell in old.cells.items()}
    for name in removed:
        edited_cells.pop(name, None)
    for name, master, connections, origin in cells:
        edited_cells[name] = {"master": master, "pins": dict(connections)}
    for (name, domain, d, reset, q), (_, clocks, enables, resets) in zip(flops, placements):
        edited_cells[name] = {"master": "sg13g2_sdfrbpq_1",
                              "pins": {"D": d, "Q": q, "RESET_B": resets[0], "SCE": enables[0], "SCD": "1'b0",
                                       "CLK": clocks[0]}}
    for kind, inst, pin, net in edits:
        if kind == "connect":
            edited_cells[inst]["pins"][pin] = net
    for inst, net in copies:
        edited_cells[inst]["pins"]["GATE"] = net
    new_cells = {name for name, *_ in cells}
    for kind, other, pin, net in edits:
        if kind != "move":
            continue
        for name, cell in edited_cells.items():
            if name in new_cells or cell["master"].startswith("sg13g2_antenna"):
                continue
            outputs = old.output_pins(cell["master"])
            for cell_pin, cell_net in cell["pins"].items():
                if cell_net == other and cell_pin not in outputs:
                    cell["pins"][cell_pin] = net
    edited = Netlist((edited_cells, old.inputs, old.outputs, {}), functions)
    edited.aliases = dict(old.aliases)
    wrong = disagreeing(edited, new, renamed)
    if wrong:
        Path(args.report).write_text("\n".join(report + [f"wrong after the edits: {name}" for name in wrong]) + "\n")
        fail(f"{len(wrong)} registers differ from the new netlist once the edits are applied, first {wrong[0]}")
    report.append("the edits applied to the released netlist give every register of the new netlist")
    report.append(f"removed cells: {len(removed)}")
    for index in sorted(lengths):
        report.append(f"chain {index} has {lengths[index]['core']} core_clk and {lengths[index]['link']} link flops")
    report.append(f"new logic cells: {len(cells)}, added registers: {len(flops)}, "
                  f"rewired register pins: {sum(1 for e in edits if e[0] == 'connect')}, "
                  f"moved nets: {sum(1 for e in edits if e[0] == 'move')}, "
                  f"rewired clock gate enables: {len(copies)}")
    for name, master, connections, origin in cells:
        report.append(f"cell {name} {master} from {origin}")
    Path(args.report).write_text("\n".join(report) + "\n")
    if args.frozen:
        # removed cells leave the placement, and added registers join the clock trees
        names = sorted(set(removed)) + sorted(name for name, *_ in flops)
        Path(args.frozen).write_text("".join(f"{odb_name(name)}\n" for name in names))
    print("\n".join(report[:3] + report[-len(cells) - 1:-len(cells)] if cells else report[:3]))


if __name__ == "__main__":
    main()
