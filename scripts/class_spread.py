#!/usr/bin/env python3
# Flow against sign-off slack on the worst path of each class

import argparse
import re
import sys


def flow_slacks(path, stage, scene):
    slacks = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["stage", "scene", "check", "endpoint", "slack"]:
            sys.exit(f"class spread: {path} has an unknown header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"class spread: {path}:{number}: unparsed line")
            if fields[:3] == [stage, scene, "setup"]:
                value = float(fields[4])
                slacks[fields[3]] = min(value, slacks.get(fields[3], value))
    if not slacks:
        sys.exit(f"class spread: {path} has no setup slack of stage {stage} at scene {scene}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's slack with sign-off's on each class's worst setup path")
    parser.add_argument("table", help="the reStructuredText that scripts/path_table.py wrote")
    parser.add_argument("--run", action="append", required=True,
                        help="SIGNOFF_FOLDER=ENDPOINTS_TSV, the flow's endpoints for a sign-off folder of the table")
    parser.add_argument("--stage", default="filled", help="stage of the flow's endpoints")
    parser.add_argument("--scene", default="slow_second", help="scene of the flow's endpoints")
    options = parser.parse_args()

    text = open(options.table).read()
    parts = re.split(r"\nCore clock at ([0-9.]+) ns \((\S+)\)\n-+\n", text)
    runs = dict(item.split("=", 1) for item in options.run)
    shown = 0
    print("folder\tclass\tsignoff_ns\tflow_ns\tflow_minus_signoff_ns\tendpoint")
    for index in range(1, len(parts), 3):
        folder, body = parts[index + 1], parts[index + 2]
        if folder not in runs:
            continue
        flow = flow_slacks(runs[folder], options.stage, options.scene)
        sections = re.split(r"\n(\S[^\n]*)\n~+\n", body)
        for position in range(1, len(sections), 2):
            if sections[position] != "func, slow_1p08V_125C, setup":
                continue
            rows = re.findall(r"   \* - (.+?)\n     - (-?[0-9.]+)\n     - \d+\n     - ``(.+?)``\n     - ``(.+?)``",
                              sections[position + 1])
            if not rows:
                sys.exit(f"class spread: no setup rows for {folder}")
            for name, slack, start, end in rows:
                value = flow.get(end)
                difference = f"{value - float(slack):+.4f}" if value is not None else "-"
                print(f"{folder}\t{name}\t{float(slack):+.4f}\t{value if value is None else f'{value:+.4f}'}\t{difference}\t{end}")
                shown += 1
    if not shown:
        sys.exit("class spread: no folder of the table was named with --run")


if __name__ == "__main__":
    main()
