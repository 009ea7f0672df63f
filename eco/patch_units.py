#!/usr/bin/env python3
# Cells of a patch by unit

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402

OUTPUTS = {"Y", "X", "Q", "L_HI", "L_LO"}


def unit_of(name):
    return name.split(".")[0] if "." in name else None


def main():
    parser = argparse.ArgumentParser(description="Count a patch's cells by the unit of the registers that they feed")
    parser.add_argument("--patch", required=True, help="the patch list that eco/patch_netlist.py wrote")
    parser.add_argument("--changes", required=True, help="touched.tsv of the patch stage")
    parser.add_argument("--start", required=True, help="netlist of the released database")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Follow each new cell's output to the registers it feeds
    consumers = collections.defaultdict(list)
    drives = {}
    for line in Path(arguments.patch).read_text().splitlines()[1:]:
        kind, instance, master, pin, net = line.split("\t")
        if kind in ("pin", "connect", "clock"):
            if pin in OUTPUTS and kind == "pin":
                drives[instance] = net
            else:
                consumers[net].append(instance)

    def units_fed(instance, seen=None):
        seen = seen or set()
        if unit_of(instance) and not instance.startswith("eco_"):
            return {unit_of(instance)}
        if instance in seen:
            return set()
        seen.add(instance)
        found = set()
        for consumer in consumers.get(drives.get(instance), []):
            found |= units_fed(consumer, seen)
        return found

    # Follow each removed cell's output in the released netlist
    start = netlist.read(arguments.start)
    loads = collections.defaultdict(list)
    driven = {}
    for instance in start.instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                if pin in OUTPUTS:
                    driven.setdefault(instance.name, []).append(bit)
                else:
                    loads[bit].append(instance.name)

    def units_before(instance, seen=None):
        seen = seen or set()
        if instance in seen:
            return set()
        seen.add(instance)
        found = set()
        for bit in driven.get(instance, []):
            for load in loads.get(bit, []):
                if unit_of(load):
                    found.add(unit_of(load))
                else:
                    found |= units_before(load, seen)
        return found

    counts = collections.Counter()
    rows = []
    for line in Path(arguments.changes).read_text().splitlines()[1:]:
        kind, instance = line.split("\t")[:2]
        if kind == "removed":
            units = units_before(instance)
        elif kind == "added":
            units = units_fed(instance)
            if not units and instance not in drives:
                units = {"repair of the new nets"}
        else:
            units = {unit_of(instance)} if unit_of(instance) else units_before(instance)
        unit = "+".join(sorted(units)) or "none"
        counts[(kind, unit)] += 1
        rows.append((kind, instance, unit))
    if not rows:
        print("patch units: the change list is empty")
        sys.exit(1)

    with open(arguments.output, "w") as handle:
        handle.write("kind\tunit\tcells\n")
        for (kind, unit), count in sorted(counts.items()):
            handle.write(f"{kind}\t{unit}\t{count}\n")
            print(f"patch units: {kind} {count} in {unit}")
    print(f"patch units: {len(rows)} changes written to {arguments.output}")


if __name__ == "__main__":
    main()
