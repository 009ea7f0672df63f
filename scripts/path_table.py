#!/usr/bin/env python3
# Worst path of each path class

import argparse
import concurrent.futures
import datetime
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

MODES = ("func", "scan_shift")
CHECKS = (("setup", "slow", "max", "setup.rpt"), ("hold", "fast", "min", "hold.rpt"))
TOLERANCE = 0.0002
SESSIONS = []
STOP = threading.Event()
LOCK = threading.Lock()
RESET_PORTS = ("core_rst_n", "reg_rst_n")
LONG_NET = 200.0

CLASSES = (
    ("reg2reg", "register to register", True),
    ("memory_read", "memory read", True),
    ("memory_write", "memory write", True),
    ("raster_in", "raster inputs (ras_*)", True),
    ("raster_out", "raster output (ras_tready)", True),
    ("head_in", "head inputs (hd_ready, hd_fire)", True),
    ("head_out", "head outputs (hd_valid, hd_data, hd_bar)", True),
    ("register_in", "register port inputs (reg_*)", True),
    ("register_out", "register port outputs (reg_ack, reg_rdata)", True),
    ("crossing", "crossing between core_clk and reg_clk", True),
    ("reset_port", "reset ports (core_rst_n, reg_rst_n)", True),
    ("reset_release", "reset release from the synchronizers", False),
    ("gate_enable", "clock gate enable", False),
    ("scan_data", "scan data and scan enable pins", False),
    ("scan_in", "scan inputs (scan_in)", False),
    ("scan_out", "scan outputs (scan_out)", False),
    ("test_in", "test controls (scan_en, test_mode)", False),
    ("unclassified", "unclassified", False),
)
TITLES = {key: title for key, title, _ in CLASSES}

LAUNCH_LABELS = ("clock source latency", "input external delay", "data arrival time")
CAPTURE_LABELS = ("clock source latency", "clock uncertainty", "clock reconvergence pessimism",
                  "output external delay", "max_delay", "min_delay", "data required time")
CHECK_LABEL = re.compile(r"^(library|clock gating) (setup|hold|recovery|removal) time$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN_ROW = re.compile(r"^(\S+) \(([^()]+)\)$")


def say(message):
    stamp = datetime.datetime.now().strftime("%H:%M:%S")
    print(f"[{stamp}] {message}", file=sys.stderr, flush=True)


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    return path


# Report text

class Row:
    def __init__(self, fanout, cap, slew, delay, time_, edge, text, line):
        self.fanout, self.cap, self.slew, self.delay, self.time = fanout, cap, slew, delay, time_
        self.edge, self.text, self.line = edge, text, line
        match = PIN_ROW.match(text) if edge else None
        self.pin = match.group(1) if match else None
        self.cell = match.group(2) if match else None
        self.instance = self.pin.rsplit("/", 1)[0] if self.pin and "/" in self.pin else None
        self.is_port = bool(match) and self.cell in ("in", "out")


class Path:
    def __init__(self, source, query):
        self.source, self.query = source, query
        self.start = self.start_text = self.end = self.end_text = None
        self.group = self.kind = None
        self.rows = []
        self.lines = []
        self.slack = None
        self.coordinates = {}
        self.nets = {}
        self.measures = {}

    def finish(self, where):
        if None in (self.start, self.end, self.group, self.kind, self.slack):
            raise Unreadable(f"{where}: path without start, end, group, type or slack")
        labels = [row.text for row in self.rows]
        if "data arrival time" not in labels or "data required time" not in labels:
            raise Unreadable(f"{where}: path without arrival or required time")
        split = labels.index("data arrival time")
        required = labels.index("data required time")
        if required < split:
            raise Unreadable(f"{where}: required time ahead of the arrival time")
        self.launch, self.capture = self.rows[:split], self.rows[split + 1:required + 1]
        for row in self.rows[required + 1:]:
            if row.text not in ("data required time", "data arrival time"):
                raise Unreadable(f"{where}: unknown summary line '{row.line}'")
        for row in self.launch:
            if not row.pin and row.text not in LAUNCH_LABELS and not CLOCK_EDGE.match(row.text):
                raise Unreadable(f"{where}: unknown launch line '{row.line}'")
        for row in self.capture:
            if not row.pin and row.text not in CAPTURE_LABELS and not CHECK_LABEL.match(row.text) \
                    and not CLOCK_EDGE.match(row.text):
                raise Unreadable(f"{where}: unknown capture line '{row.line}'")
        pins = [row for row in self.launch if row.pin]
        if not pins:
            raise Unreadable(f"{where}: path without pins")
        self.end_pin = pins[-1].pin
        self.start_port = self.start if "input port" in (self.start_text or "") else None
        self.end_port = self.end if "output port" in (self.end_text or "") else None
        text = self.end_text or ""
        if "recovery" in text:
            self.role = "recovery"
        elif "removal" in text:
            self.role = "removal"
        elif "gating" in text:
            self.role = "gating"
        else:
            self.role = "setup" if self.kind == "max" else "hold"

    def key(self):
        return (self.start, self.end, self.group)


def number(field, where, line):
    field = field.strip()
    if not field:
        return None
    try:
        return float(field)
    except ValueError:
        raise Unreadable(f"{where}: unparsed line '{line}'") from None


def parse_report(file, query=None):
    paths, path, table = [], None, False
    with open(need(file)) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines, 1):
        where = f"{file}:{index}"
        stripped = line.strip()
        if table:
            if not stripped or stripped.startswith("-----"):
                continue
            if len(line) < 46:
                raise Unreadable(f"{where}: unparsed line '{line}'")
            fields = [number(line[a:b], where, line) for a, b in ((0, 6), (6, 16), (16, 26), (26, 36), (36, 46))]
            rest = line[46:]
            match = re.match(r"^ ([\^v]) (.+)$", rest)
            edge, text = (match.group(1), match.group(2).strip()) if match else (None, rest.strip())
            if not text:
                raise Unreadable(f"{where}: unparsed line '{line}'")
            path.lines.append(line)
            if text.startswith("slack ("):
                path.slack = fields[4]
                path.finish(where)
                paths.append(path)
                path, table = None, False
                continue
            path.rows.append(Row(*fields, edge, text, line))
            continue
        if not stripped or stripped.startswith("[WARNING") or stripped == "No paths found.":
            continue
        if stripped.startswith("Startpoint:"):
            if path is not None:
                raise Unreadable(f"{where}: path not finished")
            path = Path(file, query)
            match = re.match(r"^Startpoint: (\S+)(?: \((.*)\))?$", stripped)
            if not match:
                raise Unreadable(f"{where}: unparsed line '{line}'")
            path.start, path.start_text = match.group(1), match.group(2)
            path.lines.append(line)
            continue
        if path is None:
            raise Unreadable(f"{where}: unparsed line '{line}'")
        path.lines.append(line)
        match = re.match(r"^Endpoint: (\S+)(?: \((.*)\))?$", stripped)
        if match:
            path.end, path.end_text = match.group(1), match.group(2)
        elif re.match(r"^\(.*\)$", stripped) and path.group is None:
            if path.end is None:
                path.start_text = stripped[1:-1]
            else:
                path.end_text = stripped[1:-1]
        elif stripped.startswith("Path Group: "):
            path.group = stripped[len("Path Group: "):]
        elif stripped.startswith("Path Type: "):
            path.kind = stripped[len("Path Type: "):]
        elif re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", stripped):
            table = True
        else:
            raise Unreadable(f"{where}: unparsed line '{line}'")
    if path is not None:
        raise Unreadable(f"{file}: report ends inside a path")
    return paths


# Sign-off files

def tcl_strings(text):
    return re.findall(r'"([^"]*)"', text)


def session_inputs(script):
    found = {}
    with open(need(script)) as handle:
        for line in handle:
            match = re.match(r"^set ::so::(libs|odb|spef|sdc|vars|root) (.*)$", line.rstrip("\n"))
            if match and match.group(1) not in found:
                found[match.group(1)] = tcl_strings(match.group(2))
    for name in ("libs", "odb", "spef", "sdc", "vars", "root"):
        if name not in found:
            raise Unreadable(f"{script}: no '{name}' setting")
    inputs = {
        "libs": found["libs"], "odb": found["odb"][0], "spef": found["spef"][0] if found["spef"] else "",
        "sdc": found["sdc"], "vars": found["vars"], "root": found["root"][0],
    }
    if not inputs["spef"]:
        raise Unreadable(f"{script}: sign-off read no SPEF here")
    for file in inputs["libs"] + inputs["sdc"] + [inputs["odb"], inputs["spef"]]:
        need(file)
    return inputs


def clock_periods(sdc):
    periods = {}
    with open(need(sdc)) as handle:
        for line in handle:
            match = re.match(r"^create_clock -name (\S+) -period ([0-9.]+)", line)
            if match:
                periods[match.group(1)] = float(match.group(2))
    if "core_clk" not in periods:
        raise Unreadable(f"{sdc}: no core_clk period")
    return periods


def read_facts(file):
    facts = {"slack": [], "worst": {}, "macros": set(), "cells": {}, "ports": {}}
    with open(need(file)) as handle:
        for index, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7:
                    raise Unreadable(f"{file}:{index}: unparsed slack line")
                side, role, port, value, end, start = fields[1:]
                facts["slack"].append((side, role, port == "1", float(value), end, start))
            elif kind == "worst":
                if len(fields) != 3:
                    raise Unreadable(f"{file}:{index}: unparsed worst line")
                facts["worst"][fields[1]] = float(fields[2])
            elif kind == "macro_pin":
                facts["macros"].add(fields[1].rsplit("/", 1)[0])
            elif kind == "cell":
                for instance in fields[3:]:
                    facts["cells"][instance] = fields[1]
            elif kind == "port":
                facts["ports"][fields[1]] = fields[2]
    if not facts["slack"] or set(facts["worst"]) != {"max", "min"}:
        raise Unreadable(f"{file}: no slack lines or no worst slacks")
    return facts


def gate_cells(libraries):
    names = set()
    for library in libraries:
        with open(need(library)) as handle:
            text = handle.read()
        for match in re.finditer(r"clock_gating_integrated_cell", text):
            cell = list(re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text[:match.start()]))
            if cell:
                names.add(cell[-1].group(1))
    return names


# Classes

def port_class(port, direction):
    if port in RESET_PORTS:
        return "reset_port"
    if port.startswith("ras_"):
        return "raster_in" if direction == "in" else "raster_out"
    if port.startswith("hd_"):
        return "head_in" if direction == "in" else "head_out"
    if port.startswith("reg_"):
        return "register_in" if direction == "in" else "register_out"
    if port.startswith("scan_in"):
        return "scan_in"
    if port.startswith("scan_out"):
        return "scan_out"
    if port in ("scan_en", "test_mode"):
        return "test_in"
    return "unclassified"


def classify(group, role, start_port, start_instance, end_port, end_pin, design):
    # A path takes the first class that fits: reset ports and max-delay crossings, then ports, then memories.
    end_instance, _, end_name = end_pin.rpartition("/")
    if start_port in RESET_PORTS:
        return "reset_port"
    if group == "path delay":
        return "crossing"
    if role in ("recovery", "removal"):
        return "reset_release"
    if start_port:
        return port_class(start_port, "in")
    if end_port:
        return port_class(end_port, "out")
    if start_instance in design["macros"]:
        return "memory_read"
    if end_instance in design["macros"]:
        return "memory_write"
    if design["cells"].get(end_instance) in design["gates"]:
        return "gate_enable"
    if end_name in ("SCD", "SCE"):
        return "scan_data"
    if end_name == "D":
        return "reg2reg"
    return "unclassified"


def classify_path(path, design, structural=False):
    start_instance = None if path.start_port else path.start
    return classify(None if structural else path.group, path.role, path.start_port, start_instance,
                    path.end_port, path.end_port or path.end_pin, design)


def classify_fact(side, role, port, end, start, design):
    start_port = None if "/" in start else start
    start_instance = start.rsplit("/", 1)[0] if "/" in start else None
    end_port = end if port else None
    role = {"output setup": "setup", "output hold": "hold"}.get(role, role)
    return classify(None, role, start_port, start_instance, end_port, end, design)


# Own session

SESSION = r"""
foreach library $libraries { read_liberty $library }
read_db $database

# Read the parasitics before the constraints, because the port budgets ask for clock arrivals
proc load_parasitics {} {
    set divider [lindex [exec grep -m1 DIVIDER $::parasitics] 1]
    sta::set_path_divider $divider
    read_spef $::parasitics
    sta::set_path_divider /
}
load_parasitics

# Constrain as the sign-off session does
set ::clock_tree_built 1
foreach {name value} $variables { set ::$name $value; set ::env($name) $value }
cd $root
foreach file $constraints { source $file }
cd $work
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read them again, since a net reduced for an arrival keeps its model otherwise
load_parasitics
set_cmd_units -time ns -capacitance fF -resistance kohm

# Note the clocks and the worst slacks for the comparison with sign-off
set summary [open summary.txt w]
foreach clock [all_clocks] { puts $summary "clock [get_name $clock] [sta::time_sta_ui [$clock period]]" }
puts $summary "worst max [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $summary "worst min [sta::time_sta_ui [sta::worst_slack_cmd min]]"

# Sort the pins into sets
set memories {}
set gates {}
foreach instance [sta::network_leaf_instances] {
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        dict set memories $instance 1
    } elseif {[get_property $instance ref_name] in $gate_cells} {
        dict set gates $instance 1
    }
}
set sets [dict create memory_clock {} flop_clock {} memory_inputs {} gate_inputs {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict lappend sets [expr {[dict exists $memories [$pin instance]] ? "memory_clock" : "flop_clock"}] $pin
}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[dict exists $memories [$pin instance]]} {
        dict lappend sets memory_inputs $pin
    } else {
        dict lappend sets flop_[get_property $pin lib_pin_name] $pin
    }
}
foreach instance [dict keys $gates] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {![sta::is_clock $pin]} { dict lappend sets gate_inputs $pin }
    }
}
dict for {name pins} $sets { puts $summary "set $name [llength $pins]" }
close $summary

# Report the worst paths of each query, by text and by JSON for the pin locations
proc query {name side args} {
    set common [list -path_delay $side -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint]
    report_checks {*}$common {*}$args -format full_clock_expanded -fields {input_pin slew cap fanout} \
        -digits 4 > $name.rpt
    report_checks {*}$common {*}$args -format json -digits 6 > $name.json
    set list [open queries.txt a]
    puts $list $name
    close $list
}

# Query each class by its start or end pins
set side $check_side
query all $side
if {[llength [dict get $sets memory_clock]]} { query memory_read $side -from [dict get $sets memory_clock] }
# Start these at registers, since a port path to the same pins belongs to the port's class
if {[llength [dict get $sets memory_inputs]]} {
    query memory_write $side -from [dict get $sets flop_clock] -to [dict get $sets memory_inputs]
}
if {[llength [dict get $sets gate_inputs]]} {
    query gate_enable $side -from [dict get $sets flop_clock] -to [dict get $sets gate_inputs]
}
dict for {name pins} $sets {
    if {[string match flop_* $name] && $name ne "flop_clock" && [llength $pins]} {
        query $name $side -from [dict get $sets flop_clock] -to $pins
    }
}
foreach {name direction ports} $port_sets {
    if {$direction eq "in"} {
        query port_$name $side -from [get_ports $ports]
    } else {
        query port_$name $side -to [get_ports $ports]
    }
}
# Query the endpoints that fit no class
set count 0
foreach pins $extra_ends {
    query extra_[incr count] $side -to [get_pins $pins]
}

# Measure the nets of the reported paths
package require json
set names {}
set list [open queries.txt r]
foreach name [split [string trim [read $list]] \n] {
    set handle [open $name.json r]
    set text [read $handle]
    close $handle
    set at [string first "\{" $text]
    if {$at < 0} continue
    foreach check [dict get [json::json2dict [string range $text $at end]] checks] {
        foreach row [dict get $check source_path] {
            if {[dict exists $row net]} {
                dict set names [dict get $row net] 1
            } elseif {[string first / [dict get $row pin]] < 0} {
                dict set names [dict get $row pin] 1
            }
        }
    }
}
close $list
set scene [lindex [sta::scenes] 0]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set nets [open nets.txt w]
foreach name [dict keys $names] {
    set net [sta::find_net $name]
    if {$net eq "" || $net eq "NULL"} {
        puts $nets "missing\t$name"
        continue
    }
    set box [[sta::sta_to_db_net $net] getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $units}]
    puts $nets [join [list net $name [sta::capacitance_sta_ui [$net wire_capacitance $scene max]] \
        [sta::capacitance_sta_ui [$net pin_capacitance $scene max]] $length] \t]
}
close $nets
"""


def tcl_quote(text):
    return "{" + text + "}" if re.fullmatch(r"[^{}\\]*", text) else '"' + re.sub(r'([\\"$\[\]])', r"\\\1", text) + '"'


def tcl_list(items):
    return " ".join(tcl_quote(item) for item in items)


def escape_pattern(name):
    return re.sub(r"([\[\]*?])", r"\\\1", name)


def write_session(work, inputs, period, side, design, extra_ends):
    ports = {}
    for port, direction in sorted(design["ports"].items()):
        if direction not in ("input", "output") or port in ("core_clk", "reg_clk"):
            continue
        way = "in" if direction == "input" else "out"
        name = port_class(port, way)
        ports.setdefault((f"{name}_{way}" if name == "unclassified" else name, way), []).append(port)
    port_sets = []
    for (name, way), members in sorted(ports.items()):
        port_sets += [name, way, "{" + tcl_list(members) + "}"]
    lines = [
        f"set libraries {{{tcl_list(inputs['libs'])}}}",
        f"set database {tcl_quote(inputs['odb'])}",
        f"set parasitics {tcl_quote(inputs['spef'])}",
        f"set constraints {{{tcl_list(inputs['sdc'])}}}",
        f"set variables {{{tcl_list(inputs['vars'])}}}",
        f"set root {tcl_quote(inputs['root'])}",
        f"set work {tcl_quote(work)}",
        f"set gate_cells {{{tcl_list(sorted(design['gates']))}}}",
        f"set check_side {side}",
        "set port_sets {" + " ".join(port_sets) + "}",
        "set extra_ends {" + " ".join("{" + tcl_list(escape_pattern(pin) for pin in group) + "}"
                                      for group in extra_ends) + "}",
    ]
    script = os.path.join(work, "session.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n" + SESSION)
    environment = dict(os.environ)
    environment["CORE_PERIOD"] = f"{period:g}"
    return script, environment


def read_all(work, suffix):
    text = []
    for name in sorted(os.listdir(work)):
        if name.endswith(suffix):
            with open(os.path.join(work, name)) as handle:
                text.append(handle.read())
    return "\n".join(text)


def run_session(label, work, inputs, period, side, design, extra_ends, timeout):
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    script, environment = write_session(work, inputs, period, side, design, extra_ends)
    tool = shutil.which("openroad")
    if not tool:
        raise Unreadable("openroad is not on PATH")
    say(f"{label}: own timing session started in {work}")
    began = time.time()
    with open(os.path.join(work, "session.log"), "w") as log:
        with LOCK:
            if STOP.is_set():
                raise Unreadable(f"{label}: not started, another session failed")
            process = subprocess.Popen([tool, "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                       cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT)
            SESSIONS.append(process)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Unreadable(f"{label}: own timing session timed out after {timeout} s") from None
    with open(os.path.join(work, "session.log")) as log:
        text = log.read()
    errors = re.findall(r"^.*\[ERROR.*$", text + "\n" + read_all(work, ".rpt"), re.M)
    if returncode != 0 or errors or re.search(r"^Error", text, re.M):
        tail = "\n".join(errors[-3:] + text.splitlines()[-5:])
        raise Unreadable(f"{label}: own timing session failed (exit {returncode}):\n{tail}")
    say(f"{label}: own timing session finished in {time.time() - began:.0f} s")
    return read_session(work, label)


def read_session(work, label):
    summary = {"clocks": {}, "worst": {}, "sets": {}}
    with open(need(os.path.join(work, "summary.txt"))) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "clock":
                summary["clocks"][fields[1]] = float(fields[2])
            elif fields[0] == "worst":
                summary["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "set":
                summary["sets"][fields[1]] = int(fields[2])
            else:
                raise Unreadable(f"{work}/summary.txt: unparsed line '{line.strip()}'")
    with open(need(os.path.join(work, "queries.txt"))) as handle:
        queries = [line.strip() for line in handle if line.strip()]
    nets = {}
    with open(need(os.path.join(work, "nets.txt"))) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "net" or len(fields) != 5:
                raise Unreadable(f"{work}/nets.txt: unparsed line '{line.strip()}'")
            nets[fields[1]] = {"wire": float(fields[2]), "pins": float(fields[3]), "length": float(fields[4])}
    paths = []
    for query in queries:
        found = parse_report(os.path.join(work, query + ".rpt"), query)
        attach_coordinates(found, os.path.join(work, query + ".json"))
        for path in found:
            path.measures = nets
        paths += found
    sets = ", ".join(f"{name} {count}" for name, count in sorted(summary["sets"].items()))
    say(f"{label}: pin sets {sets}")
    say(f"{label}: {len(paths)} paths from {len(queries)} queries, {len(nets)} nets measured")
    return summary, queries, paths


def attach_coordinates(paths, file):
    with open(need(file)) as handle:
        text = handle.read()
    if not paths and "{" not in text:
        return
    try:
        checks = json.loads(text[text.index("{"):])["checks"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"{file}: unreadable ({error})") from None
    if len(checks) != len(paths):
        raise Unreadable(f"{file}: {len(checks)} paths, but the text report holds {len(paths)}")
    for path, check in zip(paths, checks):
        # The JSON form keeps four significant digits whatever -digits asks for.
        if check["endpoint"] not in (path.end_pin, path.end_port) or \
                abs(check["slack"] * 1e9 - path.slack) > 0.001 * max(1.0, abs(path.slack)):
            raise Unreadable(f"{file}: path to {check['endpoint']} does not match the text report")
        for row in check["source_path"]:
            path.coordinates[row["pin"]] = (row["x"] * 1e6, row["y"] * 1e6)
            if "net" in row:
                path.nets[row["pin"]] = row["net"]
            elif "/" not in row["pin"]:
                path.nets[row["pin"]] = row["pin"]


# Path figures

def is_buffer(cell):
    return bool(re.search(r"_(buf|inv)_", cell or ""))


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def buffer_note(buffers, depth):
    if depth == 0:
        return ""
    if buffers == 0:
        return "(no buffer or inverter) "
    if buffers == depth:
        return "(all buffers or inverters) " if depth > 1 else "(a buffer or inverter) "
    return f"({buffers} buffers or inverters) " if buffers > 1 else "(one buffer or inverter) "


def length_of(path, driver, load):
    if driver.pin in path.coordinates and load.pin in path.coordinates:
        (x0, y0), (x1, y1) = path.coordinates[driver.pin], path.coordinates[load.pin]
        return abs(x1 - x0) + abs(y1 - y0)
    return None


def figures(path):
    launch = path.launch
    edge = next((row.time for row in launch if CLOCK_EDGE.match(row.text)), 0.0)
    external = next((row.delay for row in launch if row.text == "input external delay"), 0.0)
    if path.start_port:
        first = next((index for index, row in enumerate(launch) if row.pin == path.start_port), None)
        if first is None:
            raise Unreadable(f"{path.source}: no line for port {path.start_port}")
        reference = [row for row in launch[:first] if row.pin]
        launch_latency = reference[-1].time - edge if reference else 0.0
    else:
        first = next((index for index, row in enumerate(launch) if row.instance == path.start), None)
        if first is None:
            raise Unreadable(f"{path.source}: no clock pin of {path.start}")
        launch_latency = launch[first].time - edge
        first += 1
    data = [row for row in launch[first:] if row.pin]
    if not data or data[0].fanout is None:
        raise Unreadable(f"{path.source}: path to {path.end_pin} has no launching output")

    # Pair each driver with the load pin that follows it
    stages = []
    for index, row in enumerate(data):
        if row.fanout is None:
            continue
        load = data[index + 1] if index + 1 < len(data) and data[index + 1].fanout is None else None
        net = path.nets.get(row.pin)
        if net not in path.measures:
            raise Unreadable(f"{path.source}: no measure of the net driven by {row.pin}")
        stages.append({"driver": row, "load": load, "wire": load.delay if load else 0.0,
                       "length": length_of(path, row, load) if load else None, "net": net,
                       "span": path.measures[net]["length"], "wire_cap": path.measures[net]["wire"]})
    if any(stage["load"] is None for stage in stages[:-1]) or stages[-1]["load"] is None:
        raise Unreadable(f"{path.source}: path to {path.end_pin} lacks input pins; the own report must list them")
    after = stages[1:]
    cells = sum(stage["driver"].delay for stage in after)
    wires = sum(stage["wire"] for stage in stages)
    lengths = [stage["length"] for stage in stages if stage["length"] is not None]
    long_nets = [stage for stage in stages if stage["span"] >= LONG_NET]
    longest = max(stages, key=lambda stage: stage["span"])

    capture = path.capture
    capture_edge = next((row.time for row in capture if CLOCK_EDGE.match(row.text)), None)
    if path.end_port:
        reference = [row for row in capture if row.pin]
        capture_pin = reference[-1] if reference else None
    else:
        capture_pin = next((row for row in capture if row.pin and row.instance
                            and path.end_pin.startswith(row.instance + "/")), None)
    capture_latency = capture_pin.time - capture_edge if capture_pin and capture_edge is not None else 0.0
    label = {row.text: row.delay for row in capture if not row.pin}
    check_row = next((row for row in capture if CHECK_LABEL.match(row.text)), None)
    bound = next((row.time for row in capture if row.text in ("max_delay", "min_delay")), None)
    ignored_latency = bound is not None and capture_edge is None
    return {
        "external": external, "launch_latency": launch_latency, "launch": stages[0]["driver"].delay,
        "cells": cells, "wires": wires, "depth": len(after),
        "buffers": sum(is_buffer(stage["driver"].cell) for stage in after),
        "distance": sum(lengths), "measured": len(lengths) == len(stages),
        "long_nets": long_nets, "long_delay": sum(stage["driver"].delay + stage["wire"] for stage in long_nets),
        "longest": longest, "capture_edge": capture_edge, "capture_latency": capture_latency,
        "skew": 0.0 if ignored_latency else
                capture_latency + label.get("clock reconvergence pessimism", 0.0) - launch_latency,
        "uncertainty": label.get("clock uncertainty", 0.0), "output": label.get("output external delay", 0.0),
        "check_row": check_row, "bound": bound,
        "period": (capture_edge - edge) if capture_edge is not None else None,
        "data": [stage["driver"] for stage in stages] + [stages[-1]["load"]],
    }


def micrometres(value):
    return f"{value:,.0f} um"


def describe_check(numbers, kind):
    row = numbers["check_row"]
    if row is None:
        return None
    name = row.text.replace(" time", "").replace("library ", "")
    value = -row.delay if kind == "max" else row.delay
    return f"{name} time {value:.2f} ns"


def limit_line(path, kind, design):
    numbers = figures(path)
    memory_start = path.start in design["macros"]
    memory_end = path.end_pin.rpartition("/")[0] in design["macros"]
    logic = numbers["cells"] + numbers["wires"]
    data = numbers["launch"] + logic
    longest = numbers["longest"]
    driver = "the port" if longest["driver"].is_port else longest["driver"].cell
    longest_text = f"widest net spans {micrometres(longest['span'])} ({longest['wire_cap']:.0f} fF of wire), " \
                   f"driven by {driver} in {longest['driver'].delay:.2f} ns"
    launch_name = "memory clock-to-output" if memory_start else ("port drive" if path.start_port else "clock-to-output")
    if numbers["depth"]:
        chain = f"then {plural(numbers['depth'], 'cell')} in {numbers['cells']:.2f} ns " \
                f"{buffer_note(numbers['buffers'], numbers['depth'])}and wire delay {numbers['wires']:.2f} ns"
    else:
        chain = f"then no cell, only wire delay {numbers['wires']:.2f} ns"
    details = [f"{launch_name} {numbers['launch']:.2f} ns",
               f"{chain}, {micrometres(numbers['distance'])} from start to end pin by pin", longest_text]
    if path.group != "path delay":
        details.append(f"clock skew {numbers['skew']:+.2f} ns")
    check = describe_check(numbers, kind)
    if check:
        details.append(check)
    long_share = numbers["long_delay"] / data if data > 0 else 0.0
    if kind == "max":
        budget = numbers["bound"] if path.group == "path delay" and numbers["bound"] is not None else numbers["period"]
        external = numbers["external"] - numbers["output"]
        if path.group == "path delay":
            head = f"max-delay bound {numbers['bound']:.2f} ns, counted without clock latency"
        elif (path.start_port or path.end_port) and budget and external >= 0.3 * budget:
            which = "input" if numbers["external"] >= -numbers["output"] else "output"
            head = f"port budget: {which} delay {external:.2f} ns, {100 * external / budget:.0f}% of the period"
        elif memory_start and numbers["launch"] >= 0.35 * data:
            head = f"memory clock-to-output: {numbers['launch']:.2f} ns of {data:.2f} ns, " \
                   f"with the memory clock {numbers['skew']:.2f} ns ahead of the capture clock"
        elif long_share >= 0.4:
            head = f"wire: {plural(len(numbers['long_nets']), 'net')} spanning {micrometres(LONG_NET)} or more " \
                   f"take {numbers['long_delay']:.2f} ns of the {data:.2f} ns data path with their drivers"
        elif budget and numbers["skew"] <= -0.1 * budget:
            who = "memory clock advance" if memory_end else "clock skew"
            head = f"{who}: the capture clock arrives {-numbers['skew']:.2f} ns before the launch clock"
        else:
            head = f"logic depth: {plural(numbers['depth'], 'cell')} take {numbers['cells']:.2f} ns of {data:.2f} ns"
    else:
        hurting = numbers["skew"] if path.group != "path delay" else 0.0
        row = numbers["check_row"]
        hold = (row.delay if row else 0.0) + numbers["uncertainty"]
        if path.start_port:
            head = f"port budget: input delay {numbers['external']:.2f} ns at least, then {data:.2f} ns of data path"
        elif path.end_port:
            head = f"port budget: output delay {0.0 - numbers['output']:.2f} ns at least, " \
                   f"after {data:.2f} ns of data path"
        elif memory_end and row and row.delay >= 0.1:
            head = f"memory hold time {row.delay:.2f} ns, less the {-hurting:.2f} ns by which the memory clock " \
                   f"arrives ahead of the launch clock"
        elif hurting > max(hold, 0.1):
            head = f"clock skew: the capture clock arrives {hurting:.2f} ns after the launch clock, " \
                   f"against {data:.2f} ns of data path"
        elif row and row.delay >= 0.3:
            head = f"hold time {row.delay:.2f} ns of the endpoint"
        elif numbers["depth"] == 0:
            head = f"short path: the launching output drives the endpoint directly, {data:.2f} ns"
        else:
            head = f"short path: {data:.2f} ns of data path"
    text = ", ".join(details)
    return f"{head}. {text[0].upper()}{text[1:]}."


def excerpt(path, own):
    numbers = figures(own)
    data_pins = [row.pin for row in numbers["data"]]
    header = []
    for line in path.lines:
        if line.strip().startswith("Fanout"):
            break
        if not line.strip().startswith("Path Type"):
            header.append(line)
    chosen = []
    rows = path.launch
    pin_rows = [row for row in rows if row.pin in data_pins]
    if pin_rows:
        first = rows.index(pin_rows[0])
        before = [row for row in rows[:first] if row.pin or row.text == "input external delay"]
        chosen += before[-2:] if path.start_port else before[-1:]
        biggest = sorted(pin_rows[1:-1], key=lambda row: row.delay, reverse=True)[:3]
        chosen += [row for row in pin_rows if row is pin_rows[0] or row in biggest or row is pin_rows[-1]]
    body, last = [], None
    for row in chosen:
        position = rows.index(row)
        if last is not None and position != last + 1:
            body.append("    ...")
        body.append(row.line)
        last = position
    tail = []
    capture_pins = [row for row in path.capture if row.pin]
    if capture_pins:
        tail += ["    ...", capture_pins[-1].line]
    tail += [row.line for row in path.capture if not row.pin and not CLOCK_EDGE.match(row.text)
             and row.text != "clock source latency"]
    arrival = next(line for line in path.lines if line.strip().endswith("data arrival time"))
    slack = next(line for line in path.lines if "slack (" in line)
    return header + body + [arrival] + tail + [slack]


# Tables

def choose(paths, design, structural=False):
    worst = {}
    for path in paths:
        name = classify_path(path, design, structural)
        if name not in worst or path.slack < worst[name].slack:
            worst[name] = path
    return worst


def fact_failing(facts, side, design):
    failing = {}
    for fact_side, role, port, value, end, start in facts["slack"]:
        if fact_side == side and value < 0:
            name = classify_fact(side, role, port, end, start, design)
            failing[name] = failing.get(name, 0) + 1
    return failing


def fact_worst(facts, side, design):
    worst, unclassified = {}, []
    for fact_side, role, port, value, end, start in facts["slack"]:
        if fact_side != side:
            continue
        name = classify_fact(side, role, port, end, start, design)
        if name == "unclassified":
            unclassified.append((value, start, end, role))
        if name not in worst or value < worst[name][0]:
            worst[name] = (value, start, end)
    return worst, sorted(unclassified)


def compare(label, kind, summary, facts, own, signoff_paths, design, periods):
    # Sign-off's table lists only the worst path into each endpoint, so it is compared by pins and not by group.
    for clock, period in periods.items():
        if abs(summary["clocks"].get(clock, -1) - period) > 1e-4:
            raise Unreadable(f"{label}: own session has {clock} at {summary['clocks'].get(clock)} ns, "
                             f"sign-off at {period} ns")
    own_worst = min(path.slack for path in own)
    signoff_worst = facts["worst"][kind]
    if abs(own_worst - signoff_worst) > TOLERANCE or abs(summary["worst"][kind] - signoff_worst) > TOLERANCE:
        raise Unreadable(f"{label}: own worst {kind} slack {own_worst:.4f} ns differs from sign-off's "
                         f"{facts['worst'][kind]:.4f} ns")
    own_structure = choose(own, design, structural=True)
    fact_structure, _ = fact_worst(facts, kind, design)
    for name, (value, start, end) in fact_structure.items():
        if name not in own_structure or own_structure[name].slack > value + TOLERANCE:
            found = own_structure[name].slack if name in own_structure else None
            raise Unreadable(f"{label}: sign-off has a {TITLES[name]} path of {value:.4f} ns ({start} to {end}), "
                             f"the own queries found {found}")
    own_classes = choose(own, design)
    for name, path in choose(signoff_paths, design).items():
        if name not in own_classes or own_classes[name].slack > path.slack + TOLERANCE:
            raise Unreadable(f"{label}: sign-off's report holds a worse {TITLES[name]} path ({path.slack:.4f} ns) "
                             "than the own queries found")
    say(f"{label}: own session agrees with sign-off (worst {kind} {own_worst:.4f} ns, "
        f"{len(fact_structure)} structural classes covered)")


def held_by_signoff(path, signoff_paths):
    for other in signoff_paths:
        if other.key() == path.key() and abs(other.slack - path.slack) <= TOLERANCE:
            return other
    return None


def analyse(folder, mode, check, corner_dir, inputs, periods, work, timeout):
    name, _, kind, report = check
    label = f"{os.path.basename(folder)} {mode}/{os.path.basename(corner_dir)}/{name}"
    signoff_paths = parse_report(os.path.join(corner_dir, report))
    say(f"{label}: {len(signoff_paths)} paths in sign-off's {report}")
    facts = read_facts(os.path.join(corner_dir, "sta.tsv"))
    design = {"macros": facts["macros"], "cells": facts["cells"], "ports": facts["ports"],
              "gates": gate_cells(inputs["libs"])}
    if not design["gates"]:
        raise Unreadable(f"{label}: no integrated clock gate cell in the Liberty files")
    _, unclassified = fact_worst(facts, kind, design)
    ends = list(dict.fromkeys(end for _, _, end, _ in unclassified if "/" in end))[:200]
    extra = [ends[index:index + 50] for index in range(0, len(ends), 50)]
    summary, queries, own = run_session(label, os.path.join(work, f"{mode}_{name}"), inputs,
                                        periods["func_core"], kind, design, extra, timeout)
    if "all" not in queries or not own:
        raise Unreadable(f"{label}: own session reported no paths")
    compare(label, kind, summary, facts, own, signoff_paths, design, periods[mode])
    rows = []
    worst = choose(own, design)
    failing = fact_failing(facts, kind, design)
    for key, title, always in CLASSES:
        if key not in worst:
            if always:
                rows.append({"key": key, "title": title, "path": None, "failing": failing.get(key, 0)})
            continue
        path = worst[key]
        held = held_by_signoff(path, signoff_paths)
        rows.append({"key": key, "title": title, "path": path, "shown": held or path,
                     "source": "sign-off report" if held else "own report on sign-off's parasitics",
                     "limit": limit_line(path, kind, design), "failing": failing.get(key, 0)})
    return {"label": label, "mode": mode, "corner": os.path.basename(corner_dir), "check": name,
            "rows": rows, "unclassified": unclassified, "worst": facts["worst"][kind]}


def literal(text):
    return "``" + text + "``"


def heading(text, mark):
    return [text, mark * len(text), ""]


def render_table(result, margin, near_only):
    out = heading(f"{result['mode']}, {result['corner']}, {result['check']}", "~")
    out += [".. list-table::", "   :header-rows: 1", "   :widths: 14 7 6 18 18 29 8", "",
            "   * - Class", "     - Slack (ns)", "     - Failing ends", "     - Startpoint", "     - Endpoint",
            "     - Limited by", "     - Source"]
    near = []
    for row in result["rows"]:
        path = row["path"]
        if path is None:
            out += [f"   * - {row['title']}", "     - none", f"     - {row['failing']}", "     - ", "     - ",
                    "     - No path of this class is timed for this check.", "     - own report"]
            continue
        if path.slack < margin:
            near.append(f"{row['title']} ({path.slack:.4f} ns)")
        out += [f"   * - {row['title']}", f"     - {path.slack:.4f}", f"     - {row['failing']}",
                f"     - {literal(path.start)}",
                f"     - {literal(path.end_port or path.end_pin)}", f"     - {row['limit']}",
                f"     - {row['source']}"]
    out.append("")
    if near:
        out += [f"Within {margin:g} ns of failing: " + ", ".join(near) + ".", ""]
    else:
        out += [f"No class is within {margin:g} ns of failing.", ""]
    if result["unclassified"]:
        sample = ", ".join(literal(end) for _, _, end, _ in result["unclassified"][:5])
        out += [f"{len(result['unclassified'])} endpoints of sign-off's slack table fit no class, "
                f"for example {sample}.", ""]
    else:
        out += ["Every endpoint of sign-off's slack table fits one of these classes.", ""]
    out += heading(f"Path excerpts, {result['mode']} {result['check']}", "^")
    shown = [row for row in result["rows"] if row["path"] is not None
             and (not near_only or row["path"].slack < margin)]
    if not shown:
        out += [f"No class is within {margin:g} ns of failing, so no path is shown.", ""]
    for row in shown:
        out += [f"{row['title'][0].upper()}{row['title'][1:]} ({row['source']})::", ""]
        out += ["    " + line.rstrip() for line in excerpt(row["shown"], row["path"])]
        out.append("")
    return out


def render(runs, margin, command, near_only):
    out = heading("Worst paths by class", "=")
    out += ["The tables below give the worst path of each path class in the timing reports of a sign-off run, "
            "setup at the slow corner and hold at the fast corner, in the functional and the scan shift mode. "
            "Slack, startpoint and endpoint are those of the worst path of the class, and the limit column "
            "says what uses up the period on that path.", ""]
    out += ["Sign-off's own setup and hold reports hold five paths of each path group, which is not a path of "
            "every class. A row marked *sign-off report* is a path that those reports hold. The other rows "
            "come from an own OpenSTA session that reads sign-off's SPEF, Liberty files and layout database of "
            "that corner and the project's SDC, in the order sign-off's session reads them (*own report on "
            "sign-off's parasitics*). Before its paths are used, each own session must agree with sign-off on "
            "the clock periods and the worst slack, and its worst path of each class must be at least as bad "
            "as every endpoint of that class in sign-off's slack table and every path of that class in "
            "sign-off's reports.", ""]
    out += ["The limit column is read from the own report of the same path, which lists input pins, so that "
            "cell delay and wire delay stand apart. The distance from start to end pin adds up the Manhattan "
            f"distance from each driver to the next pin of the path. A net counts as long when its pins span "
            f"{micrometres(LONG_NET)} or more (half the perimeter of their bounding box), and the wire share "
            "of a path is the delay of its long nets together with their drivers. The slacks are those of "
            "the reports, and the sums in the limit column are rounded to 10 ps. The failing ends are the "
            "endpoints of that class with negative slack in sign-off's slack table.", ""]
    out += [f"Regenerate with ``{command}``.", ""]
    for run in runs:
        out += heading(f"Core clock at {run['period']:.4f} ns ({os.path.relpath(run['folder'])})", "-")
        out += [run["record"], ""]
        for result in run["results"]:
            out += render_table(result, margin, near_only)
    return "\n".join(out).rstrip() + "\n"


def corner_folder(folder, mode, kind):
    base = os.path.join(folder, "timing", mode)
    if not os.path.isdir(base):
        raise Unreadable(f"missing folder {base}")
    found = [name for name in sorted(os.listdir(base)) if name.startswith(kind + "_")]
    if len(found) != 1:
        raise Unreadable(f"{base}: expected one {kind} corner, found {found}")
    corner = os.path.join(base, found[0])
    for file in ("setup.rpt", "hold.rpt", "sta.tsv", "sta.tcl", "effective.sdc"):
        need(os.path.join(corner, file))
    return corner


def provenance(folder):
    report = os.path.join(folder, "report.json")
    with open(need(report)) as handle:
        data = json.load(handle)
    figures_ = data.get("figures", {})
    definition = next((value for key, value in data.get("inputs", {}).items() if key.endswith(".def")), None)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    head = commit.stdout.strip() or "unknown"
    if dirty.stdout.strip():
        head += " with uncommitted changes"
    parts = [f"Sign-off {data.get('version', '?')} gave the verdict {data.get('verdict', '?')}"]
    if "setup_slack_ns" in figures_:
        parts.append(f"a worst setup slack of {figures_['setup_slack_ns']:.4f} ns and a worst hold slack of "
                     f"{figures_.get('hold_slack_ns', float('nan')):.4f} ns")
    text = ", ".join(parts) + "."
    if definition:
        text += f" The layout is the DEF with SHA-256 {definition[:12]}."
    return text + f" The tables were made at commit {head}."


def main():
    parser = argparse.ArgumentParser(description="Worst path of each path class from sign-off output folders")
    parser.add_argument("folders", nargs="+", help="sign-off output folders, such as build/signoff/hsu")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--work", default=os.path.join("build", "path_table"),
                        help="folder for the own timing sessions")
    parser.add_argument("--jobs", type=int, default=2, help="sessions run side by side, one thread each")
    parser.add_argument("--margin", type=float, default=0.1, help="slack in ns below which a class is listed")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each session")
    parser.add_argument("--keep", action="store_true", help="keep the session folders")
    parser.add_argument("--near-only", action="store_true",
                        help="show the path excerpts only of the classes within the margin")
    options = parser.parse_args()

    try:
        runs, jobs = [], []
        for folder in options.folders:
            folder = os.path.abspath(folder)
            say(f"reading sign-off folder {folder}")
            run = {"folder": folder, "record": provenance(folder), "results": [None] * 4}
            periods = {}
            checks = []
            for mode in MODES:
                for check in CHECKS:
                    corner = corner_folder(folder, mode, check[1])
                    periods[mode] = clock_periods(os.path.join(corner, "effective.sdc"))
                    checks.append((mode, check, corner, session_inputs(os.path.join(corner, "sta.tcl"))))
            periods["func_core"] = periods["func"]["core_clk"]
            run["period"] = periods["func_core"]
            work = os.path.join(os.path.abspath(options.work), f"{len(runs)}_{os.path.basename(folder)}")
            run["work"] = work
            for slot, (mode, check, corner, inputs) in enumerate(checks):
                jobs.append((run, slot, (folder, mode, check, corner, inputs, periods, work, options.timeout)))
            runs.append(run)
            say(f"core clock {run['period']} ns in {folder}")

        say(f"{len(jobs)} own timing sessions, {options.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            futures = {pool.submit(analyse, *arguments): (run, slot) for run, slot, arguments in jobs}
            try:
                for future in concurrent.futures.as_completed(futures):
                    run, slot = futures[future]
                    run["results"][slot] = future.result()
            except BaseException:
                with LOCK:
                    STOP.set()
                    for future in futures:
                        future.cancel()
                    for process in SESSIONS:
                        if process.poll() is None:
                            process.kill()
                raise

        command = " ".join(["python3", "scripts/path_table.py"] + [os.path.relpath(os.path.abspath(folder))
                                                                    for folder in options.folders]
                           + ["--out", options.out] + (["--margin", f"{options.margin:g}"] if options.margin != 0.1 else [])
                           + (["--near-only"] if options.near_only else []))
        with open(options.out, "w") as handle:
            handle.write(render(runs, options.margin, command, options.near_only))
        say(f"wrote {options.out}")
        for run in runs:
            for result in run["results"]:
                near = [f"{row['title']} {row['path'].slack:.4f}" for row in result["rows"]
                        if row["path"] is not None and row["path"].slack < options.margin]
                say(f"{result['label']} at {run['period']} ns: worst {result['worst']:.4f} ns; within "
                    f"{options.margin:g} ns: {', '.join(near) or 'none'}; "
                    f"unclassified endpoints: {len(result['unclassified'])}")
        if not options.keep:
            for run in runs:
                shutil.rmtree(run["work"], ignore_errors=True)
            if os.path.isdir(options.work) and not os.listdir(options.work):
                os.rmdir(options.work)
    except Unreadable as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
