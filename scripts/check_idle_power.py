#!/usr/bin/env python3
# Idle power against full load

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PCT = 15.0
LEAST_ANNOTATED_PCT = 95.0
TIME_UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class PowerError(Exception):
    pass


def run(command, log, what, environment=None):
    print(f"power: {what}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        sys.stdout.write("".join(text.splitlines(True)[-15:]))
        raise PowerError(f"{what} failed with exit code {status}, see {log}")
    return text


# Activity probe
# Bind a probe into the testbench that records the whole run from time zero and prints when it ends.
# The window is cut from that record afterwards, because the state at its start must be known.
def write_probe(path, top):
    text = f"""// Activity record of a testbench run

module power_probe;
  string file_name;

  // Record from the start of the run
  initial begin
    if (!$value$plusargs("activity=%s", file_name)) file_name = "activity.vcd";
    $dumpfile(file_name);
    $dumpvars(0, {top}.dut);
  end

  final $display("POWER end %0.3f", $realtime);
endmodule

bind {top} power_probe probe ();
"""
    with open(path, "w") as handle:
        handle.write(text)


# Window of a run
# The testbench prints the start and end of the stretch that a run stands for, rounded to the
# nanosecond. An end that rounds past the end of the run is taken at the end of the run.
def run_window(text, name, run_end_ns):
    found = {}
    for edge in ("start", "end"):
        values = re.findall(rf"^FIGURE {name}_{edge}_ns (\S+)\s*$", text, re.M)
        if len(values) != 1:
            raise PowerError(f"the {name} run printed {len(values)} FIGURE {name}_{edge}_ns lines, expected one")
        found[edge] = float(values[0])
    start_ns, end_ns = found["start"], found["end"]
    if end_ns > run_end_ns:
        if end_ns - run_end_ns >= 1.0:
            raise PowerError(f"the {name} window ends at {end_ns:.0f} ns, after the run ({run_end_ns:.3f} ns)")
        end_ns = run_end_ns
    if not 0.0 <= start_ns < end_ns:
        raise PowerError(f"the {name} window from {start_ns} to {end_ns} ns is empty")
    return start_ns, end_ns


# Activity over a window
# The cut record dumps every signal's value at the window's start at time zero and keeps the later
# changes, shifted back by the start. The power tool takes a record's span from its first to its
# last time stamp, so the window's length is always written last, even with no change there.
# Changes at exactly the start belong to the starting state and are not counted as transitions.
def cut_activity(source, target, start_ns, end_ns):
    header = []
    state = {}
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            raise PowerError(f"{source} has no end of definitions")
        scale = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", "".join(header))
        if not scale:
            raise PowerError(f"{source} has no time scale that can be read")
        unit_ns = int(scale.group(1)) * TIME_UNITS_NS[scale.group(2)]
        start = round(start_ns / unit_ns)
        end = round(end_ns / unit_ns)
        writer.writelines(header)

        def write_start():
            writer.write("#0\n$dumpvars\n")
            for code, value in state.items():
                writer.write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")
            writer.write("$end\n")

        started = False
        time = 0
        for number, line in enumerate(reader, len(header) + 1):
            first = line[:1]
            if first == "#":
                time = int(line[1:])
                if time > end:
                    break
                if not started and time > start:
                    write_start()
                    started = True
                if started:
                    writer.write(f"#{time - start}\n")
            elif first and first in "01xXzZ":
                if started:
                    writer.write(line)
                else:
                    state[line[1:].strip()] = first
            elif first and first in "bBrR":
                if started:
                    writer.write(line)
                else:
                    value, code = line.split()
                    state[code] = value
            elif line.strip() in ("$dumpvars", "$dumpall", "$end", ""):
                continue
            else:
                raise PowerError(f"{source} line {number} cannot be read: {line.strip()[:60]}")
        if not started:
            write_start()
        if time != end or not started:
            writer.write(f"#{end - start}\n")
    return len(state)


def power_table(text):
    rows = {}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            rows[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if group not in rows:
            raise PowerError(f"report_power gave no {group} row")
    return rows


# Metal fill in the layout
# The extraction counts the fill only if the DEF carries it as the wires of a special net.
def fill_wires(path, name):
    wires = 0
    found = False
    ground = False
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                fields = line.split()
                if fields[:1] == ["-"]:
                    if found:
                        break
                    found = fields[1:2] == [name]
                if found:
                    ground = ground or "GROUND" in fields
                    if "(" in fields:
                        wires += 1
    if not found:
        raise PowerError(f"{path} has no special net {name}, so it holds no fill")
    if not ground or wires == 0:
        raise PowerError(f"the fill net {name} in {path} is not a ground net with wires ({wires} wires)")
    return wires


# Total capacitance of the extracted nets, in pF
def spef_capacitance(path):
    units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
    scale = None
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * units[unit.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if scale is None or nets == 0:
        raise PowerError(f"{path} holds no capacitance unit or no nets")
    return total * scale, nets


# Figures with the fill beside those without it
# Both sides must come from the same netlist and windows, so that only the parasitics differ.
def compare(results, baseline_folder):
    path = os.path.join(baseline_folder, "results.json")
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing, run the check without the fill first")
    with open(path) as handle:
        baseline = json.load(handle)
    if baseline["netlist"] != results["netlist"]:
        raise PowerError(f"{path} is of the netlist {baseline['netlist']}, not {results['netlist']}")
    for name in ("idle", "workload"):
        window = [results["runs"][name]["start"], results["runs"][name]["end"]]
        if [baseline["runs"][name]["start"], baseline["runs"][name]["end"]] != window:
            raise PowerError(f"the {name} window differs from that of {path}")
    rows = [("net capacitance", "pF", baseline["capacitance_pf"], results["capacitance_pf"])]
    for name in ("idle", "workload"):
        rows.append((f"{name} clock", "mW", baseline["runs"][name]["clock"], results["runs"][name]["clock"]))
        rows.append((f"{name} standard cells", "mW", baseline["runs"][name]["cells"], results["runs"][name]["cells"]))
        rows.append((f"{name} block", "mW", baseline["runs"][name]["block"], results["runs"][name]["block"]))
    rows.append(("idle against workload", "%", baseline["ratio_pct"], results["ratio_pct"]))
    print(f"power: without the fill ({baseline['layout']}) and with it ({results['layout']})")
    print(f"{'figure':<26} {'unit':<4} {'without':>10} {'with':>10} {'change':>9}")
    for figure, unit, before, after in rows:
        print(f"{figure:<26} {unit:<4} {before:>10.3f} {after:>10.3f} {after - before:>+9.3f}")
    if round(results["capacitance_pf"], 3) <= round(baseline["capacitance_pf"], 3):
        raise PowerError(f"the extraction gives {results['capacitance_pf']:.3f} pF of net capacitance, no more than "
                         f"{baseline['capacitance_pf']:.3f} pF without the fill, so it holds no fill")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the workload run")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="layout", required=True, help="the layout of the netlist")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--idle", default="+test=idle +seed=2")
    parser.add_argument("--workload", default="+test=workload +seed=1")
    parser.add_argument("--simulator", required=True,
                        help="command that takes a file list and then the plusargs of a run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fill-net", help="special net that holds the metal fill in the layout")
    parser.add_argument("--baseline", help="work folder of the same check on the layout without the fill")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    figures = os.path.join(arguments.work, "results.json")
    if os.path.exists(figures):
        os.remove(figures)
    try:
        for path in [arguments.netlist, arguments.layout, arguments.design] + arguments.models + arguments.sdc:
            if not os.path.isfile(path):
                raise PowerError(f"{path} is missing")
        with open(arguments.design) as handle:
            bench = json.load(handle).get("bench")
        if not bench or not bench.get("files"):
            raise PowerError(f"{arguments.design} names no testbench")
        if arguments.fill_net:
            wires = fill_wires(arguments.layout, arguments.fill_net)
            print(f"power: fill net {arguments.fill_net} with {wires} wires in {arguments.layout}", flush=True)

        # Testbench on the netlist
        module = netlist.read(arguments.netlist, "hsu")
        copy = os.path.join(arguments.work, "netlist.v")
        netlist.simulation_copy(arguments.netlist, copy, module)
        probe = os.path.join(arguments.work, "power_probe.sv")
        write_probe(probe, bench["top"])
        files = os.path.join(arguments.work, "files.f")
        with open(files, "w") as handle:
            for folder in bench.get("inc", []):
                handle.write(f"+incdir+{os.path.abspath(folder)}\n")
            for path in arguments.models + [copy] + bench["files"] + [probe]:
                handle.write(os.path.abspath(path) + "\n")

        # Drop the parasitics of an earlier layout
        spef = os.path.join(arguments.work, "hsu.spef")
        if os.path.exists(spef):
            os.remove(spef)

        # Run both and measure each over the window that it marks
        results = {}
        for name, plusargs in (("idle", arguments.idle), ("workload", arguments.workload)):
            record = os.path.join(arguments.work, f"{name}.run.vcd")
            activity = os.path.join(arguments.work, f"{name}.vcd")
            for path in (record, activity):
                if os.path.exists(path):
                    os.remove(path)
            command = shlex.split(arguments.simulator) + [files] + shlex.split(plusargs) + [f"+activity={record}"]
            text = run(command, os.path.join(arguments.work, f"{name}.log"),
                       f"running {plusargs} on the netlist with its activity recorded")
            lines = text.splitlines()
            if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
                raise PowerError(f"the {name} run did not pass on the netlist, see {arguments.work}/{name}.log")
            end = re.search(r"^POWER end (\S+)", text, re.M)
            if not end or not os.path.isfile(record):
                raise PowerError(f"the {name} run left no activity record")
            run_end_ns = float(end.group(1))
            start_ns, end_ns = run_window(text, name, run_end_ns)
            print(f"power: {name} run ends at {run_end_ns:.3f} ns, window {start_ns:.3f} to {end_ns:.3f} ns", flush=True)
            signals = cut_activity(record, activity, start_ns, end_ns)
            print(f"power: {name} activity of {signals} signals cut to the window in {activity}", flush=True)
            environment = dict(os.environ, CHECK_DEF=arguments.layout, CHECK_SDC=" ".join(arguments.sdc),
                               CHECK_SPEF=spef, CHECK_ACTIVITY=activity, CHECK_SCOPE=f"{bench['top']}/dut")
            report = run(["openroad", "-no_init", "-threads", str(arguments.threads), "-exit",
                          os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")],
                         os.path.join(arguments.work, f"{name}.power.log"), f"power of the {name} run at typical",
                         environment)
            annotated = re.search(r"^vcd\s+(\d+)", report, re.M)
            unannotated = re.search(r"^unannotated\s+(\d+)", report, re.M)
            if not annotated or not unannotated:
                raise PowerError(f"no activity annotation in {arguments.work}/{name}.power.log")
            share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
            rows = power_table(report)
            block = rows["Total"][3] - rows.get("Pad", [0.0] * 4)[3]
            cells = block - rows["Macro"][3]
            results[name] = {"start": start_ns, "end": end_ns, "rows": rows, "cells": cells, "block": block}
            print(f"power: {name}: {share:.1f}% of pins annotated, standard cells {cells:.3f} mW, "
                  f"memories {rows['Macro'][3]:.3f} mW, block {block:.3f} mW", flush=True)
            if share < LEAST_ANNOTATED_PCT:
                raise PowerError(f"only {share:.1f}% of the {name} run's pins have activity")
            if cells <= 0.0:
                raise PowerError(f"the {name} run gives no standard-cell power")

        # Table and verdict
        print(f"{'run':<10} {'from_ns':>10} {'to_ns':>10} {'sequential':>11} {'combinational':>14} {'clock':>9} "
              f"{'cells_mW':>9} {'memories':>9} {'block_mW':>9}")
        for name, result in results.items():
            rows = result["rows"]
            print(f"{name:<10} {result['start']:>10.3f} {result['end']:>10.3f} {rows['Sequential'][3]:>11.3f} "
                  f"{rows['Combinational'][3]:>14.3f} {rows['Clock'][3]:>9.3f} {result['cells']:>9.3f} "
                  f"{rows['Macro'][3]:>9.3f} {result['block']:>9.3f}")
        ratio = 100.0 * results["idle"]["cells"] / results["workload"]["cells"]
        block_ratio = 100.0 * results["idle"]["block"] / results["workload"]["block"]
        capacitance, nets = spef_capacitance(spef)
        print(f"power: {nets} extracted nets, {capacitance:.3f} pF in all", flush=True)

        # Figures for a later comparison
        summary = {
            "layout": arguments.layout,
            "netlist": os.path.abspath(arguments.netlist),
            "capacitance_pf": capacitance,
            "ratio_pct": ratio,
            "block_ratio_pct": block_ratio,
            "runs": {name: {"start": result["start"], "end": result["end"], "clock": result["rows"]["Clock"][3],
                            "cells": result["cells"], "memories": result["rows"]["Macro"][3], "block": result["block"]}
                     for name, result in results.items()},
        }
        with open(figures, "w") as handle:
            json.dump(summary, handle, indent=1)
        if arguments.baseline:
            compare(summary, arguments.baseline)

        print(f"power: block, memories included: idle is {block_ratio:.1f}% of the workload")
        print(f"power: idle standard-cell power is {ratio:.1f}% of full load, limit {LIMIT_PCT:.0f}%")
        if ratio > LIMIT_PCT:
            raise PowerError(f"idle power {ratio:.1f}% of full load is over {LIMIT_PCT:.0f}%")
    except (PowerError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"power: FAIL: {error}")
        return 1
    print("power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
