#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CONTROLS = ["ras_tready", "hd_valid", "reg_ack"]
CORE_PERIOD_NS = 6.6667
REG_PERIOD_NS = 20.0
RESET_NS = 100.0


class XstateError(Exception):
    pass


# Bench
# Start from power-up with every register unknown, hold both resets for longer than their
# minimum, then poll the register port, send one raster line, fire it and read it out, with the
# control outputs checked at every edge of their clock.
def write_bench(path, module):
    ports = module.ports
    for name in ["core_clk", "reg_clk", "core_rst_n", "reg_rst_n"] + CONTROLS:
        if name not in module.directions:
            raise XstateError(f"the netlist has no port {name}")
    has = set(ports)
    lines = ["// Four-state bench from power-up", "", "`timescale 1ns/1ps", "", "module xstate_bench;"]
    connections = []
    for port in ports:
        width = module.widths.get(port)
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {declaration}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  hsu dut ({', '.join(connections)});")
    lines.append("  int unknown = 0;")
    lines.append("  int samples = 0;")
    lines.append("  int raster_beats = 0;")
    lines.append("  int head_beats = 0;")
    lines.append("  bit checking = 0;")
    lines.append("  bit done = 0;")
    lines.append("")
    lines.append("  // Clocks")
    lines.append("  initial begin")
    lines.append("    core_clk = 1'b0;")
    lines.append(f"    forever #({CORE_PERIOD_NS / 2}) core_clk = ~core_clk;")
    lines.append("  end")
    lines.append("  initial begin")
    lines.append("    reg_clk = 1'b0;")
    lines.append("    #(1.3);")
    lines.append(f"    forever #({REG_PERIOD_NS / 2}) reg_clk = ~reg_clk;")
    lines.append("  end")
    lines.append("")
    lines.append("  // Count the beats that pass")
    lines.append("  always @(posedge core_clk) begin")
    if {"ras_tvalid"} <= has:
        lines.append("    if (ras_tvalid === 1'b1 && ras_tready === 1'b1) raster_beats++;")
    if {"hd_ready"} <= has:
        lines.append("    head_beats += $countones(hd_valid & hd_ready);")
    lines.append("  end")
    lines.append("")
    lines.append("  // Check the control outputs at every edge")
    for clock, names in (("core_clk", ["ras_tready", "hd_valid"]), ("reg_clk", ["reg_ack"])):
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append("    if (checking) begin")
        for name in names:
            lines.append("      samples++;")
            lines.append(f"      if ($isunknown({name})) begin")
            lines.append("        if (unknown < 10)")
            lines.append(f'          $display("xstate: %0.1f ns: {name} is %b", $realtime, {name});')
            lines.append("        unknown++;")
            lines.append("      end")
        lines.append("    end")
        lines.append("  end")
    lines.append("")
    lines.append("  // Register access")
    lines.append("  task automatic access(input bit write, input bit [9:0] address, input bit [31:0] data);")
    if {"reg_req", "reg_we", "reg_addr", "reg_wdata"} <= has:
        lines.append("    @(negedge reg_clk);")
        lines.append("    reg_we = write;")
        lines.append("    reg_addr = address;")
        lines.append("    reg_wdata = data;")
        lines.append("    reg_req = 1'b1;")
        lines.append("    for (int i = 0; i < 40 && reg_ack !== 1'b1; i++) @(negedge reg_clk);")
        lines.append("    reg_req = 1'b0;")
        lines.append("    for (int i = 0; i < 40 && reg_ack !== 1'b0; i++) @(negedge reg_clk);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  // Stimulus")
    lines.append("  initial begin")
    for port in ports:
        if module.directions[port] != "input" or port in ("core_clk", "reg_clk"):
            continue
        value = "'1" if port == "hd_ready" else "'0"
        lines.append(f"    {port} = {value};")
    lines.append('    $display("xstate: power-up with every register unknown, both resets low");')
    lines.append("    #(1.0);")
    lines.append("    checking = 1;")
    lines.append(f"    #({RESET_NS});")
    lines.append("    core_rst_n = 1'b1;")
    lines.append("    reg_rst_n = 1'b1;")
    lines.append('    $display("xstate: %0.1f ns: resets released", $realtime);')
    lines.append("    repeat (20) @(negedge core_clk);")
    lines.append('    $display("xstate: %0.1f ns: register reads and a write", $realtime);')
    lines.append("    access(0, 10'h000, 0);")
    lines.append("    access(0, 10'h001, 0);")
    lines.append("    access(1, 10'h010, 32'h25);")
    lines.append("    access(0, 10'h010, 0);")
    if {"ras_tvalid", "ras_tdata", "ras_tlast", "hd_fire"} <= has:
        lines.append('    $display("xstate: %0.1f ns: one raster line of bar 0", $realtime);')
        lines.append("    for (int beat = 0; beat < 497; beat++) begin")
        lines.append("      @(negedge core_clk);")
        lines.append("      ras_tvalid = 1'b1;")
        lines.append("      ras_tdata = {8{$urandom}};")
        lines.append("      ras_tlast = beat == 496;")
        lines.append("      @(posedge core_clk);")
        lines.append("      for (int i = 0; i < 2000 && ras_tready !== 1'b1; i++) @(posedge core_clk);")
        lines.append("    end")
        lines.append("    @(negedge core_clk);")
        lines.append("    ras_tvalid = 1'b0;")
        lines.append("    ras_tlast = 1'b0;")
        lines.append("    repeat (80) @(negedge core_clk);")
        lines.append('    $display("xstate: %0.1f ns: fire bar 0 and read the line out", $realtime);')
        lines.append("    hd_fire = 2'b01;")
        lines.append("    @(negedge core_clk);")
        lines.append("    hd_fire = 2'b00;")
        lines.append("    repeat (400) @(negedge core_clk);")
    lines.append("    access(0, 10'h001, 0);")
    lines.append("    repeat (10) @(negedge core_clk);")
    lines.append('    $display("xstate: %0d raster beats accepted, %0d head beats sent", raster_beats, head_beats);')
    lines.append('    $display("XSTATE samples %0d unknown %0d", samples, unknown);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a netlist from power-up")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its last argument")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    try:
        for path in [arguments.netlist] + arguments.models:
            if not os.path.isfile(path):
                raise XstateError(f"{path} is missing")
        print(f"xstate: reading {arguments.netlist}", flush=True)
        module = netlist.read(arguments.netlist, "hsu")
        copy = os.path.join(arguments.work, "netlist.v")
        netlist.simulation_copy(arguments.netlist, copy, module)
        bench = os.path.join(arguments.work, "xstate_bench.sv")
        write_bench(bench, module)
        files = os.path.join(arguments.work, "files.f")
        with open(files, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in arguments.models + [copy, bench]) + "\n")

        # Simulate
        log = os.path.join(arguments.work, "xstate.log")
        print(f"xstate: simulating in four states, log in {log}", flush=True)
        command = shlex.split(arguments.simulator) + [files]
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                if line.startswith("xstate:"):
                    print(line, end="", flush=True)
            status = process.wait()
        with open(log) as handle:
            text = handle.read()
        match = re.search(r"XSTATE samples (\d+) unknown (\d+)", text)
        if status != 0 or not match:
            sys.stdout.write("".join(text.splitlines(True)[-15:]))
            raise XstateError(f"the simulation ended with exit code {status} and no result, see {log}")
        samples, unknown = int(match.group(1)), int(match.group(2))
        print(f"xstate: {unknown} of {samples} samples of {', '.join(CONTROLS)} unknown")
        if samples == 0 or unknown > 0:
            raise XstateError(f"{unknown} unknown samples of the control outputs")
    except (XstateError, netlist.NetlistError, OSError) as error:
        print(f"xstate: FAIL: {error}")
        return 1
    print("xstate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
