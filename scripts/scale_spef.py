#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled by one factor.

The kit's extraction rules describe the nominal process only. The flow models its slow corner with
maximum capacitance and its fast corner with minimum capacitance by scaling the extracted capacitance
(ground and coupling) by a factor for each corner; resistances are left as extracted. Each *D_NET total
and each value in a *CAP section is scaled. Any line in a *CAP section that is not a capacitance entry
stops the script, so that a format it does not know is never passed on half scaled.
"""
import argparse
import sys


def scale(source, target, factor):
    in_cap = False
    nets = 0
    caps = 0
    with open(source) as src, open(target, "w") as dst:
        for number, line in enumerate(src, 1):
            stripped = line.strip()
            if stripped.startswith("*D_NET"):
                fields = stripped.split()
                if len(fields) != 3:
                    sys.exit(f"scale_spef: line {number}: unreadable *D_NET line: {stripped}")
                dst.write(f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n")
                nets += 1
                in_cap = False
                continue
            if stripped.startswith("*CAP"):
                in_cap = True
                dst.write(line)
                continue
            if stripped.startswith("*"):
                in_cap = False
                dst.write(line)
                continue
            if in_cap and stripped:
                fields = stripped.split()
                # "index node value" to ground, or "index node node value" between two nets
                if len(fields) not in (3, 4) or not fields[0].isdigit():
                    sys.exit(f"scale_spef: line {number}: unreadable capacitance entry: {stripped}")
                try:
                    value = float(fields[-1])
                except ValueError:
                    sys.exit(f"scale_spef: line {number}: capacitance is not a number: {stripped}")
                dst.write(" ".join(fields[:-1] + [f"{value * factor:.6g}"]) + "\n")
                caps += 1
                continue
            dst.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef: {source} has no nets or no capacitance entries")
    print(f"scale_spef: {nets} nets, {caps} capacitances scaled by {factor} into {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()
    if args.factor <= 0:
        sys.exit("scale_spef: the factor must be positive")
    scale(args.source, args.target, args.factor)


if __name__ == "__main__":
    main()
