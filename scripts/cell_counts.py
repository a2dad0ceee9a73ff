"""Count the cells of a finished database by kind, spare cells apart, for the run records.

openroad -python -exit scripts/cell_counts.py --db build/revb/flow/final.odb [--db ...]

Kinds, in this order of precedence:
  spare_ties  the tie cells of revision B's spare groups (spare_*_tie_*)
  spares      the other instances whose name starts with spare_ (revision B's spare cells)
  pads        pad-ring cells (masters with capitals: IO pads, corners, I/O fillers, bond pads)
  macros      the SRAMs (RM_IHPSG13_*)
  physical    fill, decap, tap, antenna diodes and tie cells (no logic function)
  registers   flip-flops and latches (masters with df, sdf or dll in their name)
  buffers     buffers and delay cells (buf_, dlygate)
  inverters   inv_
  logic       every other standard cell
The area of each kind is the sum of its masters' areas, in um2. A database with no instance, or a master
that no rule places, fails the run.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_session import failure, read_block  # noqa: E402

fail = failure("CELL COUNTS")
KINDS = ("logic", "registers", "buffers", "inverters", "physical", "spares", "spare_ties", "macros", "pads")
PHYSICAL = re.compile(r"sg13g2_(fill_|decap_|antennanp|tiehi|tielo|tap)")
REGISTER = re.compile(r"sg13g2_\w*(dfr|dfx|sdf|dll|dlh|dfrb|dfs)\w*")
BUFFER = re.compile(r"sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
STANDARD = re.compile(r"sg13g2_[a-z0-9_]+")


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare_ties" if "_tie_" in name else "spares"
    if master.startswith("RM_IHPSG13"):
        return "macros"
    if not STANDARD.fullmatch(master):
        return "pads"
    if PHYSICAL.match(master):
        return "physical"
    if REGISTER.fullmatch(master):
        return "registers"
    if BUFFER.match(master):
        return "buffers"
    if INVERTER.match(master):
        return "inverters"
    return "logic"


def count(path):
    db, block = read_block(path, fail)
    units = block.getDbUnitsPerMicron()
    counts = {kind: 0 for kind in KINDS}
    areas = {kind: 0.0 for kind in KINDS}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(inst.getName(), master.getName())
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / units / units
    if sum(counts.values()) == 0:
        fail(f"{path} holds no instance")
    return counts, areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", action="append", required=True)
    args = parser.parse_args()
    for path in args.db:
        counts, areas = count(path)
        design = sum(counts[kind] for kind in ("logic", "registers", "buffers", "inverters"))
        design_area = sum(areas[kind] for kind in ("logic", "registers", "buffers", "inverters"))
        print(f"cell counts of {path}")
        for kind in KINDS:
            print(f"  {kind:10s} {counts[kind]:8d}  {areas[kind]:12.1f} um2")
        print(f"  {'design':10s} {design:8d}  {design_area:12.1f} um2  (logic, registers, buffers, inverters)")


if __name__ == "__main__":
    main()
