#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="the [frozen] exceptions of an ECO's sign-off against the cells it edits")
    parser.add_argument("--config", required=True)
    parser.add_argument("--removed", required=True, help="names written by eco/netlist_eco.py --frozen")
    parser.add_argument("--write", action="store_true", help="write the list into the configuration")
    args = parser.parse_args()

    config = Path(args.config)
    wanted = [line for line in Path(args.removed).read_text().split("\n") if line]
    if not wanted:
        sys.exit("ECO FROZEN FAIL: the edit removes and adds nothing")
    text = config.read_text()
    line = re.search(r"^except = \[.*\]$", text, re.M)
    if line is None:
        sys.exit(f"ECO FROZEN FAIL: {config} has no one-line except list under [frozen]")
    if args.write:
        # literal strings, since the names carry the backslashes of the database
        listed = "except = [" + ", ".join(f"'{name}'" for name in wanted) + "]"
        config.write_text(text[:line.start()] + listed + text[line.end():])
        print(f"ECO FROZEN: {len(wanted)} names written to {config}")
        return
    present = tomllib.loads(text)["frozen"]["except"]
    missing = sorted(set(wanted) - set(present))
    extra = sorted(set(present) - set(wanted))
    if missing or extra:
        print(f"ECO FROZEN FAIL: {len(missing)} edited cells are not in {config}, {len(extra)} listed cells are not edited")
        for name in (missing + extra)[:10]:
            print(f"  {name}")
        sys.exit(1)
    print(f"ECO FROZEN PASS: the {len(wanted)} exceptions match the edit")


if __name__ == "__main__":
    main()
