#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="the released sources with ECO patches, in a folder of their own")
    parser.add_argument("--patch", required=True, action="append", help="applied in the order given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb", "tests", "model"):
        shutil.copytree(root / folder, out / folder, ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copy(root / "design.json", out / "design.json")

    # each patch applies on top of the ones before it
    for name in args.patch:
        patch = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str((root / name).resolve())],
                               cwd=out, capture_output=True, text=True)
        print(patch.stdout, end="")
        if patch.returncode != 0 or "fuzz" in patch.stdout:
            print(patch.stderr, end="")
            sys.exit(f"eco source: {name} does not apply cleanly")

    # the cases are generated files, written again from the patched generator
    subprocess.run([sys.executable, "generate.py"], cwd=out / "tests" / "cases", check=True,
                   stdout=subprocess.DEVNULL)

    # the copy's own design description, with every path under the copy and the cases read from it
    design = json.loads((out / "design.json").read_text())
    prefix = f"{args.out.rstrip('/')}/"
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench[key]]
    bench["plusargs"] = [f"{plusargs} +cases={prefix}tests/cases" for plusargs in bench["plusargs"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
