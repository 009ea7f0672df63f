#!/usr/bin/env python3
# Read-back check of a hand-off SDC

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"read-back: {path}, line {number} can't be read: {line.strip()}")
            slacks[(fields[0], fields[1])] = fields[2:]
    if not slacks:
        sys.exit(f"read-back: {path} holds no slacks")
    return slacks


def same(value, other, tolerance):
    if value == other:
        return True
    try:
        return abs(float(value) - float(other)) <= tolerance
    except ValueError:
        return value == other


def main():
    parser = argparse.ArgumentParser(description="Check the read-back session of a hand-off SDC.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--reference", required=True, help="slacks of the session that wrote the SDC")
    parser.add_argument("--result", required=True, help="slacks of the read-back session")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="ns")
    arguments = parser.parse_args()

    # Find what the read printed
    # The SDC read prints nothing when every name matches and every command is known.
    with open(arguments.log) as log:
        lines = log.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("read-back: reading ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("read-back: ") and line.endswith(" read")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        stopped = [line for line in lines if line.startswith("read-back: reading ") and " stopped: " in line]
        print("\n".join(stopped or lines[-10:]))
        sys.exit(f"read-back: {arguments.log} shows no complete SDC read")
    messages = [line for line in lines[starts[0] + 1:ends[0]] if line.strip()]
    if messages:
        print("\n".join(messages[:20]))
        sys.exit(f"read-back: {len(messages)} messages while reading the SDC, see {arguments.log}")

    # Compare the slacks with the writing session
    reference = read_slacks(arguments.reference)
    result = read_slacks(arguments.result)
    if reference.keys() != result.keys():
        missing = sorted(reference.keys() - result.keys()) + sorted(result.keys() - reference.keys())
        sys.exit(f"read-back: the two slack lists differ, first at {' '.join(missing[0])}")
    differences = []
    for key, values in reference.items():
        others = result[key]
        if len(values) != len(others) or not all(same(a, b, arguments.tolerance) for a, b in zip(values, others)):
            differences.append(f"  {' '.join(key)}: {' '.join(values)} written, {' '.join(others)} read back")
    if differences:
        print("\n".join(differences[:20]))
        sys.exit(f"read-back: {len(differences)} slacks differ by more than {arguments.tolerance} ns")
    print(f"read-back: {arguments.log}: SDC read without messages, "
          f"{len(reference)} slacks within {arguments.tolerance} ns of the writing session")


if __name__ == "__main__":
    main()
