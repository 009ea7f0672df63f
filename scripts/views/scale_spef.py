#!/usr/bin/env python3
# Capacitances scaled for a corner

import argparse
import sys


def scale_line(line, section, factor):
    fields = line.split()
    if not fields:
        return line
    if fields[0] == "*D_NET":
        fields[2] = f"{float(fields[2]) * factor:.6g}"
        return " ".join(fields) + "\n"
    if section == "*CAP" and not fields[0].startswith("*"):
        fields[-1] = f"{float(fields[-1]) * factor:.6g}"
        return " ".join(fields) + "\n"
    return line


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file, and keep its resistances.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()

    # Scale the detailed nets
    # Only the detailed nets that the extraction writes are known here, so stop on anything else
    # rather than leave part of the file unscaled.
    section = None
    nets = 0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0] in ("*R_NET", "*D_PNET", "*R_PNET", "*INDUC"):
                sys.exit(f"scale_spef: {fields[0]} is not handled, in {arguments.source}")
            if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            if fields and fields[0] == "*D_NET":
                section = None
                nets += 1
            target.write(scale_line(line, section, arguments.factor))

    # Report the result
    if nets == 0:
        sys.exit(f"scale_spef: no nets in {arguments.source}")
    print(f"scale_spef: capacitances of {nets} nets scaled by {arguments.factor} into {arguments.target}")


if __name__ == "__main__":
    main()
