#!/usr/bin/env python3
import argparse
import json
import re
import os
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"


def kit_models(macros):
    models = [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    models += [kit / "sg13g2_sram" / "verilog" / f"{name}.v" for name in macros]
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(root / "design.json"))
    parser.add_argument("--files", nargs="*", help="RTL files in place of design.json's (a damaged copy, to see the check fail)")
    parser.add_argument("--netlist", help="a synthesized netlist of the chip in place of the RTL")
    parser.add_argument("--fault", action="store_true", help="cut the north ctl output pad's input in a copy of the netlist, which must fail")
    parser.add_argument("--build", default=str(root / "build" / "four_state"))
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    if args.netlist:
        files = [args.netlist]
    else:
        files = args.files if args.files else [str(root / name) for name in design["files"]]
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    if args.fault:
        if not args.netlist:
            print("FOUR STATE FAIL: --fault needs --netlist")
            return 1
        text = Path(args.netlist).read_text()
        cut = re.sub(r"(u_pad_link_n_out_ctl \(\s*\.c2p\()[^)]*\)", r"\1four_state_open)", text, count=1)
        if cut == text:
            print("FOUR STATE FAIL: the fault found no north ctl pad to cut")
            return 1
        files = [str(build / "fault.v")]
        Path(files[0]).write_text(cut)

    missing = [str(path) for path in kit_models(design["macros"]) + [Path(f) for f in files] if not Path(path).exists()]
    if missing:
        print("FOUR STATE FAIL: missing " + " ".join(missing))
        return 1

    binary = build / "four_state.vvp"
    # the verilator bench judges the assertions, which icarus cannot compile
    compile_command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-o", str(binary), "-s", "four_state_tb",
                       *[str(path) for path in kit_models(design["macros"])], *files,
                       str(root / "tb" / "four_state_tb.sv")]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FOUR STATE FAIL: compile error")
        return 1

    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("FOUR STATE FAIL: time-out")
        return 1
    (build / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    print("\n".join(lines[-12:]))
    verdicts = [line for line in lines if line.startswith("FOUR STATE ")]
    if not verdicts:
        print("FOUR STATE FAIL: no verdict from the simulation")
        return 1
    return 0 if verdicts[-1].startswith("FOUR STATE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
