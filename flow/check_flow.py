# Routed layout check

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def read_text(path, what, failures):
    if not path.is_file():
        failures.append(f"{what} is missing: {path}")
        return None
    return path.read_text(errors="replace")


def pending_keys(path):
    if not path.is_file():
        return []
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def slack_pending(keys, kind):
    for key in keys:
        parts = key.split(":", 2)
        if len(parts) < 2 or not fnmatch.fnmatch("hsu", parts[0]) or parts[1] != "slack":
            continue
        if len(parts) == 2 or fnmatch.fnmatch(kind, parts[2].split("/")[0]):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Check the routed layout from the flow's logs and reports.")
    parser.add_argument("--session-log", type=Path, required=True)
    parser.add_argument("--route-log", type=Path, required=True)
    parser.add_argument("--drc-report", type=Path, required=True)
    parser.add_argument("--pending", type=Path, required=True)
    arguments = parser.parse_args()
    failures = []

    # Session results
    print(f"check_flow: reading {arguments.session_log}")
    session = read_text(arguments.session_log, "check session log", failures)
    figures = {}
    if session is not None:
        if "flow check: done" not in session:
            failures.append("the check session did not finish")
        for name, rest in re.findall(r"^flow check: (\w+) (.*)$", session, re.M):
            figures.setdefault(name, []).append(rest.strip())

    # Constraints that name nothing
    if session is not None:
        block = re.search(r"flow check: constraints begin\n(.*?)flow check: constraints end", session, re.S)
        if block is None:
            failures.append("the constraints were not read to the end")
        else:
            messages = [line for line in block.group(1).splitlines() if re.search(r"\[(WARNING|ERROR)", line)]
            for message in messages[:10]:
                failures.append(f"constraint: {message.strip()}")

    # Counts that must be zero
    for name, label in [("untimed", "endpoints or inputs without timing"), ("illegal_macros", "illegal macros"),
                        ("open_supplies", "supply pins off their nets"), ("unrouted", "signal nets without wires"),
                        ("unbuffered_ports", "ports not behind a buffer")]:
        values = figures.get(name)
        if not values or not re.match(r"^\d+", values[0]):
            failures.append(f"no figure for {label}")
            continue
        count = int(values[0].split()[0])
        print(f"check_flow: {label}: {count}")
        if count:
            failures.append(f"{count} {label}: {' '.join(values[0].split()[1:])}")

    # Slack at each corner
    keys = pending_keys(arguments.pending)
    for name, kind in [("setup_slack", "setup"), ("hold_slack", "hold")]:
        values = figures.get(name, [])
        if len(values) < 2:
            failures.append(f"no {kind} slack for both corners")
        for value in values:
            corner, _, slack = value.partition(" ")
            try:
                slack = float(slack)
            except ValueError:
                failures.append(f"{kind} slack at the {corner} corner is unreadable: {value}")
                continue
            print(f"check_flow: {kind} slack at the {corner} corner: {slack:.3f} ns")
            if slack < 0 and not slack_pending(keys, kind):
                failures.append(f"{kind} slack {slack:.3f} ns at the {corner} corner, not listed in {arguments.pending}")

    # Router violations, from its report and its last pass
    report = read_text(arguments.drc_report, "router violation report", failures)
    route_log = read_text(arguments.route_log, "detailed routing log", failures)
    if report is not None and route_log is not None:
        reported = len(re.findall(r"^\s*violation type:", report, re.M))
        # The router's last count, from its passes or from its closing tally
        passes = re.findall(r"Completing 100% with (\d+) violations|Number of violations = (\d+)", route_log)
        passes = [first or second for first, second in passes]
        if not passes:
            failures.append("the detailed routing log tells no final violation count")
        else:
            last = int(passes[-1])
            print(f"check_flow: router violations: {last} in the last pass, {reported} in the report")
            if last or reported:
                failures.append(f"{max(last, reported)} router violations")

    # Verdict
    if failures:
        for failure in failures:
            print(f"check_flow: FAIL {failure}")
        return 1
    print("check_flow: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
