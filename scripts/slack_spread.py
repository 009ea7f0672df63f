#!/usr/bin/env python3
# Flow against sign-off slack, endpoint by endpoint

import argparse
import sys


def read_flow(path, stage, scene, check):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["stage", "scene", "check", "endpoint", "slack"]:
            sys.exit(f"slack spread: {path} has an unknown header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"slack spread: {path}:{number}: unparsed line")
            if fields[:3] == [stage, scene, check]:
                value = float(fields[4])
                slacks[fields[3]] = min(value, slacks.get(fields[3], value))
    return slacks


def read_signoff(path, check):
    side = {"setup": "max", "hold": "min"}[check]
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"slack spread: {path}:{number}: unparsed slack line")
            if fields[1] == side and fields[2] == check:
                value = float(fields[4])
                slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="endpoints.tsv of an ECO round")
    parser.add_argument("signoff", nargs="+", help="sta.tsv of sign-off's timing, one per mode")
    parser.add_argument("--stage", default="before")
    parser.add_argument("--scene", required=True)
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--below", type=float, default=0.1, help="compare the ends that sign-off puts under this slack")
    args = parser.parse_args()

    # Read both sides
    flow = read_flow(args.flow, args.stage, args.scene, args.check)
    signoff = {}
    for path in args.signoff:
        for endpoint, value in read_signoff(path, args.check).items():
            signoff[endpoint] = min(value, signoff.get(endpoint, value))
    if not flow or not signoff:
        sys.exit(f"slack spread: no {args.check} ends read (flow {len(flow)}, sign-off {len(signoff)})")

    # Compare the ends near failing at sign-off
    near = sorted((value, endpoint) for endpoint, value in signoff.items() if value < args.below)
    missing = [endpoint for _, endpoint in near if endpoint not in flow]
    if missing:
        sys.exit(f"slack spread: {len(missing)} of {len(near)} ends under {args.below} ns at sign-off are not "
                 f"in the flow's list, such as {missing[0]}")
    differences = [(flow[endpoint] - value, endpoint, flow[endpoint], value) for value, endpoint in near]
    differences.sort()
    print(f"slack spread: {args.scene} {args.check}, {len(near)} ends under {args.below} ns at sign-off")
    if not differences:
        print(f"spread\t{args.scene}\t{args.check}\t0\t-\t-")
        return
    for label, entry in (("most optimistic flow", differences[-1]), ("most pessimistic flow", differences[0])):
        difference, endpoint, flow_value, signoff_value = entry
        print(f"slack spread: {label}: flow {flow_value:+.4f}, sign-off {signoff_value:+.4f}, "
              f"difference {difference:+.4f} ns at {endpoint}")
    print(f"spread\t{args.scene}\t{args.check}\t{len(near)}\t{differences[0][0]:+.4f}\t{differences[-1][0]:+.4f}")


if __name__ == "__main__":
    main()
