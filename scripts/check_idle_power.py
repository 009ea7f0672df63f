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
# Bind a probe into the testbench that starts the activity record when the run starts polling,
# which is where the testbench's idle and workload windows begin, and keeps it to the end of the run.
def write_probe(path, top):
    text = f"""// Activity record of a testbench run

module power_probe (input bit polling);
  string file_name;

  // Record from the start of the window
  initial begin
    if (!$value$plusargs("activity=%s", file_name)) file_name = "activity.vcd";
    wait (polling === 1'b1);
    $display("POWER start %0.3f", $realtime);
    $dumpfile(file_name);
    $dumpvars(0, {top}.dut);
  end

  final $display("POWER end %0.3f", $realtime);
endmodule

bind {top} power_probe probe (.polling(polling));
"""
    with open(path, "w") as handle:
        handle.write(text)


def power_table(text):
    rows = {}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            rows[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if "Total" not in rows:
        raise PowerError("report_power gave no total")
    return rows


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
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    try:
        for path in [arguments.netlist, arguments.layout, arguments.design] + arguments.models + arguments.sdc:
            if not os.path.isfile(path):
                raise PowerError(f"{path} is missing")
        with open(arguments.design) as handle:
            bench = json.load(handle).get("bench")
        if not bench or not bench.get("files"):
            raise PowerError(f"{arguments.design} names no testbench")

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

        # Run both and measure each
        results = {}
        for name, plusargs in (("idle", arguments.idle), ("workload", arguments.workload)):
            activity = os.path.join(arguments.work, f"{name}.vcd")
            if os.path.exists(activity):
                os.remove(activity)
            command = shlex.split(arguments.simulator) + [files] + shlex.split(plusargs) + [f"+activity={activity}"]
            text = run(command, os.path.join(arguments.work, f"{name}.log"),
                       f"running {plusargs} on the netlist with its activity recorded")
            lines = text.splitlines()
            if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
                raise PowerError(f"the {name} run did not pass on the netlist, see {arguments.work}/{name}.log")
            start = re.search(r"POWER start (\S+)", text)
            end = re.search(r"POWER end (\S+)", text)
            if not start or not end or not os.path.isfile(activity):
                raise PowerError(f"the {name} run left no activity record")
            start_ns, end_ns = float(start.group(1)), float(end.group(1))
            print(f"power: {name} window {start_ns:.0f} to {end_ns:.0f} ns", flush=True)
            environment = dict(os.environ, CHECK_DEF=arguments.layout, CHECK_SDC=" ".join(arguments.sdc),
                               CHECK_ACTIVITY=activity, CHECK_SCOPE=f"{bench['top']}/dut")
            report = run(["openroad", "-no_init", "-exit", os.path.join(os.path.dirname(__file__), "power.tcl")],
                         os.path.join(arguments.work, f"{name}.power.log"), f"power of the {name} run at typical",
                         environment)
            annotated = re.search(r"^vcd\s+(\d+)", report, re.M)
            unannotated = re.search(r"^unannotated\s+(\d+)", report, re.M)
            if not annotated or not unannotated:
                raise PowerError(f"no activity annotation in {arguments.work}/{name}.power.log")
            share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
            rows = power_table(report)
            cells = rows["Total"][3] - rows.get("Macro", [0, 0, 0, 0])[3] - rows.get("Pad", [0, 0, 0, 0])[3]
            results[name] = (cells, rows, share, end_ns - start_ns)
            print(f"power: {name}: {share:.1f}% of pins annotated, standard cells {cells * 1e3:.3f} mW", flush=True)
            if share < LEAST_ANNOTATED_PCT:
                raise PowerError(f"only {share:.1f}% of the {name} run's pins have activity")

        # Table and verdict
        print(f"{'run':<10} {'window_ns':>10} {'sequential':>11} {'combinational':>14} {'clock':>9} "
              f"{'cells_mW':>9} {'memories':>9}")
        for name, (cells, rows, share, window) in results.items():
            print(f"{name:<10} {window:>10.0f} {rows['Sequential'][3] * 1e3:>11.3f} {rows['Combinational'][3] * 1e3:>14.3f} "
                  f"{rows['Clock'][3] * 1e3:>9.3f} {cells * 1e3:>9.3f} {rows.get('Macro', [0] * 4)[3] * 1e3:>9.3f}")
        ratio = 100.0 * results["idle"][0] / results["workload"][0]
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
