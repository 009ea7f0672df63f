#!/usr/bin/env python3
# Scan shift check

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
PERIOD_NS = 40.0


class ScanError(Exception):
    pass


# Net connections
def connections(module):
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in module.aliases:
        parent[find(left)] = find(right)
    sinks = collections.defaultdict(list)
    drivers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                sinks[find(bits[0])].append((instance, pin))
                if pin in ("X", "Y", "GCLK"):
                    drivers[find(bits[0])] = instance
    return find, sinks, drivers


def net_of(find, instance, pin):
    bits = instance.pins.get(pin, [])
    return find(bits[0]) if len(bits) == 1 else None


# Next scan inputs behind a net
# Follow buffers and inverters from a net to the scan inputs and scan outputs that it reaches, with
# the number of inversions on the way.
def endpoints(find, sinks, outputs, net):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            found.append(("port", outputs[current], inversions))
        for instance, pin in sinks.get(current, []):
            if pin == "SCD":
                found.append(("flop", instance, inversions))
            elif pin == "A" and BUFFER.match(instance.master):
                queue.append((net_of(find, instance, "X"), inversions))
            elif pin == "A" and INVERTER.match(instance.master):
                queue.append((net_of(find, instance, "Y"), inversions + 1))
    return found


# Clock port behind buffers, inverters and clock gates
def clock_root(module, find, drivers, net):
    ports = {find(bit): bit for port in module.ports if module.directions[port] == "input" for bit in module.port_bits(port)}
    for _ in range(100):
        if net in ports:
            return ports[net]
        instance = drivers.get(net)
        if instance is None:
            return "none"
        pin = "CLK" if CLOCK_GATE.match(instance.master) else "A"
        if not (BUFFER.match(instance.master) or INVERTER.match(instance.master) or pin == "CLK"):
            return "none"
        net = net_of(find, instance, pin)
    return "none"


def trace_chains(module, chain_count):
    find, sinks, drivers = connections(module)
    inputs = module.port_bits("scan_in")
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        raise ScanError("the netlist has no scan_in or scan_out port")
    if len(inputs) != chain_count:
        raise ScanError(f"scan_in has {len(inputs)} bits, {chain_count} chains are expected")
    outputs = {find(bit): bit for bit in module.port_bits("scan_out")}
    chains = []
    for index, start in enumerate(reversed(inputs)):
        flops = []
        inversions = 0
        net = find(start)
        visited = set()
        while True:
            found = endpoints(find, sinks, outputs, net)
            if len(found) != 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found) or "nothing"
                raise ScanError(f"chain {index}: after {len(flops)} flops the chain reaches {names}")
            kind, item, steps = found[0]
            inversions += steps
            if kind == "port":
                if item != f"scan_out[{index}]":
                    raise ScanError(f"chain {index}: ends at {item}, not scan_out[{index}]")
                break
            if item.name in visited:
                raise ScanError(f"chain {index}: loops at {item.name}")
            visited.add(item.name)
            flops.append(item)
            net = net_of(find, item, "Q")
            if net is None:
                raise ScanError(f"chain {index}: {item.name} has no Q net")
        roots = collections.Counter(clock_root(module, find, drivers, net_of(find, flop, "CLK")) for flop in flops)
        if len(roots) != 1:
            raise ScanError(f"chain {index}: flops on several clocks ({dict(roots)})")
        clock = next(iter(roots))
        chains.append((flops, inversions % 2, clock))
        print(f"scan: chain {index} traced, {len(flops)} flops on {clock}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}", flush=True)
    return chains


# Flops left out of the chains
def unchained(module, chains):
    chained = {flop.name for flops, _, _ in chains for flop in flops}
    missing = []
    for instance in module.instances:
        sequential = "CLK" in instance.pins and not CLOCK_GATE.match(instance.master)
        if sequential and instance.name not in chained:
            missing.append(instance)
    return missing


# Shift bench
def write_bench(path, module, chains, clocks, resets, seed):
    lengths = [len(flops) for flops, _, _ in chains]
    cycles = max(lengths) + 256
    lines = ["// Scan shift bench", "", "module scan_bench;"]
    connections = []
    for port in module.ports:
        width = module.widths.get(port)
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        if module.directions[port] == "input":
            lines.append(f"  logic {declaration}{port};")
        else:
            lines.append(f"  wire {declaration}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  hsu dut ({', '.join(connections)});")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  int length [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    lines.append(f"  bit inverting [CHAINS] = '{{{', '.join(str(parity) for _, parity, _ in chains)}}};")
    lines.append("  bit pattern [CHAINS][CYCLES + 1];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int errors [CHAINS];")
    lines.append("  logic clock = 1'b0;")
    lines.append("")
    lines.append("  // Hold the test controls and resets")
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] != "input":
            continue
        if port in clocks:
            continue
        value = "'1" if port in resets or port in ("scan_en", "test_mode") else "'0"
        lines.append(f"    {port} = {value};")
    lines.append("  end")
    lines.append("")
    lines.append("  // Drive every clock at the shift period")
    lines.append(f"  always #{PERIOD_NS / 2} clock = ~clock;")
    for port in clocks:
        lines.append(f"  assign {port} = clock;")
    lines.append("")
    lines.append("  // Shift a pattern through every chain")
    lines.append("  initial begin")
    lines.append(f"    bit [31:0] state = 32'h{seed & 0xFFFFFFFF:08x} | 1;")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      for (int t = 0; t <= CYCLES; t++) begin")
    lines.append("        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};")
    lines.append("        pattern[c][t] = state[0];")
    lines.append("      end")
    lines.append("      scan_in[c] = pattern[c][0];")
    lines.append("    end")
    lines.append("    for (int m = 0; m < CYCLES; m++) begin")
    lines.append("      @(negedge clock);")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        if (m >= length[c] - 1) begin")
    lines.append("          checked[c]++;")
    lines.append("          if (scan_out[c] !== (pattern[c][m - length[c] + 1] ^ inverting[c])) begin")
    lines.append("            if (errors[c] < 3)")
    lines.append('              $display("scan: chain %0d cycle %0d: scan_out is %b, expected %b", c, m, scan_out[c],')
    lines.append("                       pattern[c][m - length[c] + 1] ^ inverting[c]);")
    lines.append("            errors[c]++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("        scan_in[c] = pattern[c][m + 1];")
    lines.append("      end")
    lines.append("      if (m % 500 == 0)")
    lines.append('        $display("scan: shift cycle %0d of %0d", m, CYCLES);')
    lines.append("    end")
    lines.append("    for (int c = 0; c < CHAINS; c++)")
    lines.append('      $display("SCAN chain %0d length %0d checked %0d errors %0d", c, length[c], checked[c], errors[c]);')
    lines.append('    $display("SCAN DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def run(command, log, what):
    print(f"scan: {what}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise ScanError(f"{what} failed with exit code {status}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clocks", default="core_clk,reg_clk")
    parser.add_argument("--resets", default="core_rst_n,reg_rst_n")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    try:
        for path in [arguments.netlist] + arguments.models:
            if not os.path.isfile(path):
                raise ScanError(f"{path} is missing")

        # Trace the chains
        print(f"scan: reading {arguments.netlist}", flush=True)
        module = netlist.read(arguments.netlist, "hsu")
        chains = trace_chains(module, arguments.chains)
        missing = unchained(module, chains)
        lengths = [len(flops) for flops, _, _ in chains]
        print(f"scan: {sum(lengths)} flops in {len(chains)} chains, {min(lengths)} to {max(lengths)} a chain", flush=True)
        if missing:
            for instance in missing[:10]:
                print(f"scan: {instance.name} ({instance.master}) is on no chain")
            raise ScanError(f"{len(missing)} flops are on no chain")

        # Build and run the shift bench
        clocks = [name for name in arguments.clocks.split(",") if name in module.directions]
        resets = [name for name in arguments.resets.split(",") if name in module.directions]
        if not clocks:
            raise ScanError(f"none of the clocks {arguments.clocks} is a port")
        copy = os.path.join(arguments.work, "netlist.v")
        renamed = netlist.simulation_copy(arguments.netlist, copy, module)
        print(f"scan: {renamed} instances renamed in the simulation copy, since they share a net's name", flush=True)
        bench = os.path.join(arguments.work, "scan_bench.sv")
        cycles = write_bench(bench, module, chains, clocks, resets, arguments.seed)
        build = os.path.join(arguments.work, "obj")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_bench",
                   "--timescale", "1ns/1ps", "--Mdir", build, "-o", "scan_bench", "-j", str(arguments.threads),
                   "--build-jobs", str(arguments.threads), "--output-split", "20000", "-CFLAGS", "-O1"]
        command += arguments.models + [copy, bench]
        run(command, os.path.join(arguments.work, "build.log"), f"building the shift bench of {cycles} cycles")
        log = os.path.join(arguments.work, "shift.log")
        run([os.path.join(build, "scan_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"], log,
            "shifting at 25 MHz with scan_en and test_mode high")

        # Judge every chain
        results = {}
        with open(log) as handle:
            text = handle.read()
        for line in text.splitlines():
            if line.startswith("scan: chain"):
                print(line)
            match = re.match(r"SCAN chain (\d+) length (\d+) checked (\d+) errors (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        if "SCAN DONE" not in text or len(results) != len(chains):
            raise ScanError(f"the shift bench gave no result for every chain, see {log}")
        print(f"{'chain':>5} {'flops':>6} {'clock':>9} {'checked':>8} {'errors':>7}")
        failed = 0
        for index, (flops, _, clock) in enumerate(chains):
            length, checked, errors = results[index]
            print(f"{index:>5} {length:>6} {clock:>9} {checked:>8} {errors:>7}")
            if errors or checked == 0:
                failed += 1
        if failed:
            raise ScanError(f"{failed} of {len(chains)} chains did not shift the pattern")
    except (ScanError, netlist.NetlistError, OSError) as error:
        print(f"scan: FAIL: {error}")
        return 1
    print(f"scan: PASS, {len(chains)} chains of {sum(lengths)} flops shift {cycles} cycles without an error")
    return 0


if __name__ == "__main__":
    sys.exit(main())
