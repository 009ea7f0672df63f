#!/usr/bin/env python3
# Parasitics and timing with the density fill

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import path_table as paths  # noqa: E402
from fill import FILL_DATATYPE, METALS  # noqa: E402
import fill_split  # noqa: E402

SESSIONS = []

EXTRACTION = r"""
read_db $database
dict for {layer ohms} $cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

# Add the fill to the database
if {$fill ne ""} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[$block getDbUnitsPerMicron] != $units || $outline ne $fill_outline} {
        error "the layout has [$block getDbUnitsPerMicron] units per um and die $outline,\
            the fill $units and outline $fill_outline"
    }
    if {$form eq "net"} {
        set net [odb::dbNet_create $block FILL_METAL]
        $net setSpecial
        $net setSigType GROUND
        set wire [odb::dbSWire_create $net ROUTED]
    }
    set layers {}
    set counts {}
    set handle [open $fill r]
    while {[gets $handle line] >= 0} {
        lassign $line name x1 y1 x2 y2
        if {![dict exists $layers $name]} {
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL" || $layer eq ""} { error "no layer $name in the technology" }
            dict set layers $name $layer
        }
        if {$form eq "net"} {
            odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 NONE
        } else {
            odb::dbFill_create $block 0 0 [dict get $layers $name] $x1 $y1 $x2 $y2
        }
        dict incr counts $name
    }
    close $handle
    dict for {name count} $counts { puts "fill_parasitics: $name $count fill shapes added as $form" }
    if {$database_copy ne ""} { write_db $database_copy }
}

# Extract as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "fill_parasitics: wrote $spef"
"""

SAME_PATH = r"""
# Time the paths that were worst without the fill
foreach {name from to} $same_paths {
    report_checks -path_delay $check_side -from $from -to $to -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 4 > same_$name.rpt
}

# List the failing ends
set failing [open failing.tsv w]
foreach end [sta::find_timing_paths -path_delay $check_side -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 0] {
    puts $failing [join [list [$end check_role] [[$end pin] is_top_level_port] [sta::time_sta_ui [$end slack]] \
        [sta::get_full_name [$end pin]] [sta::get_full_name [get_property $end startpoint]]] \t]
}
close $failing
"""

BACK_PATH = r"""
# Time the paths that are worst with the fill
close $summary
foreach {name from to} $back_paths {
    report_checks -path_delay $check_side -from $from -to $to -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 4 > back_$name.rpt
}
"""

# The path tables' session up to this line reads and constrains the design as sign-off does
SESSION_HEAD = "# Sort the pins into sets"


# Progress, missing files and Tcl strings as the path tables handle them
say = paths.say
need = paths.need
tcl_strings = paths.tcl_strings


class Failed(Exception):
    pass


# Sign-off's extraction inputs
def extraction_inputs(folder):
    scripts = sorted(name for name in os.listdir(os.path.join(folder, "parasitics")) if name.endswith(".tcl"))
    if len(scripts) != 1:
        raise Failed(f"{folder}/parasitics: expected one extraction script, found {scripts}")
    found = {}
    with open(os.path.join(folder, "parasitics", scripts[0])) as handle:
        for line in handle:
            match = re.match(r"^set ::so::(odb|rules|cuts) (.*)$", line.rstrip("\n"))
            if match:
                found[match.group(1)] = tcl_strings(match.group(2))
    for name in ("odb", "rules", "cuts"):
        if not found.get(name):
            raise Failed(f"{scripts[0]}: no '{name}' setting")
    return {"odb": need(found["odb"][0]), "rules": need(found["rules"][0]), "cuts": found["cuts"]}


def layout_hash(folder):
    with open(need(os.path.join(folder, "report.json"))) as handle:
        inputs = json.load(handle).get("inputs", {})
    hashes = [value for key, value in inputs.items() if key.endswith(".def")]
    if len(hashes) != 1:
        raise Failed(f"{folder}/report.json: no single DEF among the inputs")
    return hashes[0]


def corner_factors(folder):
    factors = {}
    base = os.path.join(folder, "parasitics")
    for name in sorted(os.listdir(base)):
        if not name.endswith(".spef"):
            continue
        with open(os.path.join(base, name)) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    fields = line.split()
                    if fields[2] != "PF":
                        raise Failed(f"{name}: capacitance unit {fields[2]}")
                    factors[name[:-5]] = float(fields[1])
                    break
                if line.startswith("*NAME_MAP"):
                    raise Failed(f"{name}: no *C_UNIT line")
    if not factors:
        raise Failed(f"{base}: no SPEF files")
    return factors


# Fill shapes of the GDS
# Only the top cell's own shapes on the fill datatype are taken, which is where the fill script draws.
def export_fill(gds, target):
    layout = db.Layout()
    layout.read(need(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failed(f"{gds}: {len(tops)} top cells")
    top = tops[0]
    units = round(1.0 / layout.dbu)
    outline = db.Region()
    for layer in ((189, 4), (189, 0)):
        index = layout.find_layer(*layer)
        if index is not None:
            outline.insert(top.shapes(index))
    if outline.is_empty():
        raise Failed(f"{gds}: no outline on 189/4 or 189/0")
    box = outline.bbox()
    counts = {}
    with open(target, "w") as handle:
        for name, number in METALS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                raise Failed(f"{gds}: no {name} fill ({number}/{FILL_DATATYPE})")
            counts[name] = [0, 0.0]
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    raise Failed(f"{gds}: a {name} fill shape is not a rectangle")
                fill = shape.box
                handle.write(f"{name} {fill.left} {fill.bottom} {fill.right} {fill.top}\n")
                counts[name][0] += 1
                counts[name][1] += fill.area() * layout.dbu ** 2
    return units, [box.left, box.bottom, box.right, box.top], counts


def run_tool(label, work, script, log_name, timeout, environment=None):
    tool = shutil.which("openroad")
    if not tool:
        raise Failed("openroad is not on PATH")
    began = time.time()
    with open(os.path.join(work, log_name), "w") as log:
        process = subprocess.Popen([tool, "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                   cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT)
        SESSIONS.append(process)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Failed(f"{label}: timed out after {timeout} s") from None
    with open(os.path.join(work, log_name)) as log:
        text = log.read()
    if code != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise Failed(f"{label}: failed (exit {code}), see {os.path.join(work, log_name)}")
    say(f"{label}: finished in {time.time() - began:.0f} s")
    return text


def extract(label, work, inputs, spef, fill=None, form="net", units=None, outline=None, database_copy="",
            timeout=3600):
    script = os.path.join(work, f"{label}.tcl")
    lines = [
        f"set database {paths.tcl_quote(inputs['odb'])}",
        f"set rules {paths.tcl_quote(inputs['rules'])}",
        f"set cuts {{{paths.tcl_list(inputs['cuts'])}}}",
        f"set spef {paths.tcl_quote(spef)}",
        f"set fill {paths.tcl_quote(fill or '')}",
        f"set form {form}",
        f"set units {units or 0}",
        f"set fill_outline {{{' '.join(str(value) for value in outline or [])}}}",
        f"set database_copy {paths.tcl_quote(database_copy)}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n" + EXTRACTION)
    say(f"{label}: extraction started")
    return run_tool(label, work, script, f"{label}.log", timeout)


# Sign-off writes each corner as the nominal values under another capacitance unit
def corner_spef(nominal, target, factor):
    with open(nominal) as source, open(target, "w") as output:
        for line in source:
            if line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    raise Failed(f"{nominal}: unexpected {line.strip()}")
                line = f"*C_UNIT {factor:g} PF\n"
            output.write(line)


# Same values as sign-off's SPEF, apart from the date and the unit line
def same_parasitics(own, signoff):
    with open(own) as first, open(signoff) as second:
        for number, (line, other) in enumerate(zip(first, second), 1):
            if line != other and not (line.startswith(("*DATE", "*C_UNIT")) and other[:6] == line[:6]):
                return f"line {number} differs"
        if first.readline() or second.readline():
            return "lengths differ"
    return None


# Net capacitances of a SPEF: total, grounded part and coupled part, in fF
def net_caps(spef):
    names, caps = {}, {}
    section = net = None
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                    continue
                if fields:
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                caps[net] = [float(fields[2]) * 1000, 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END", "*CONN")):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    caps[net][1] += float(fields[2]) * 1000
                elif len(fields) == 4:
                    caps[net][2] += float(fields[3]) * 1000
                elif fields:
                    raise Failed(f"{spef}: unparsed capacitance line '{line.strip()}'")
    if not caps:
        raise Failed(f"{spef}: no nets")
    return caps


# Own timing session on the filled parasitics, with the paths of the unfilled worst as extra queries
def filled_session(label, work, inputs, period, side, design, extra_ends, same, timeout):
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    script, environment = paths.write_session(work, inputs, period, side, design, extra_ends)
    items = []
    for name, start, end in same:
        items += [name, start, end]
    with open(script, "a") as handle:
        handle.write("set same_paths [list " + " ".join(items) + "]\n" + SAME_PATH)
    say(f"{label}: own timing session on the filled parasitics started in {work}")
    text = run_tool(f"{label}: own timing session", work, script, "session.log", timeout, environment)
    errors = re.findall(r"^.*\[ERROR.*$", text + "\n" + paths.read_all(work, ".rpt"), re.M)
    if errors:
        raise Failed(f"{label}: own timing session failed: {' '.join(errors[-3:])}")
    summary, queries, own = paths.read_session(work, label)
    same_paths = {}
    for name, _, _ in same:
        found = paths.parse_report(os.path.join(work, f"same_{name}.rpt"))
        if found:
            same_paths[name] = min(found, key=lambda path: path.slack)
    failing = {}
    with open(need(os.path.join(work, "failing.tsv"))) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Failed(f"{work}/failing.tsv: unparsed line '{line.strip()}'")
            role, port, slack, end, start = fields
            if end not in failing or float(slack) < failing[end][2]:
                failing[end] = (role, port == "1", float(slack), start)
    return summary, own, same_paths, failing


# Short session on sign-off's parasitics that times the worst paths with fill again
def back_session(label, work, inputs, period, side, design, back, timeout):
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    script, environment = paths.write_session(work, inputs, period, side, design, [])
    with open(script) as handle:
        text = handle.read()
    if text.count(SESSION_HEAD) != 1:
        raise Failed(f"{label}: the path tables' session has no single line '{SESSION_HEAD}'")
    items = []
    for name, start, end in back:
        items += [name, start, end]
    with open(script, "w") as handle:
        handle.write(text[:text.index(SESSION_HEAD)] + "set back_paths [list " + " ".join(items) + "]\n" + BACK_PATH)
    say(f"{label}: session on sign-off's parasitics for {len(back)} worst paths with fill started in {work}")
    text = run_tool(f"{label}: session without fill", work, script, "session.log", timeout, environment)
    errors = re.findall(r"^.*\[ERROR.*$", text + "\n" + paths.read_all(work, ".rpt"), re.M)
    if errors:
        raise Failed(f"{label}: session without fill failed: {' '.join(errors[-3:])}")
    worst = {}
    with open(need(os.path.join(work, "summary.txt"))) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    found = {}
    for name, _, _ in back:
        reported = paths.parse_report(os.path.join(work, f"back_{name}.rpt"))
        if not reported:
            raise Failed(f"{label}: {work}/back_{name}.rpt holds no path")
        found[name] = min(reported, key=lambda path: path.slack)
    return worst.get(side), found


def pin_object(pin, port):
    command = "get_ports" if port else "get_pins"
    return f"[{command} {paths.tcl_quote(pin)}]"


def start_pin(path):
    if path.start_port:
        return pin_object(path.start_port, True)
    row = next((row for row in path.launch if row.instance == path.start and row.pin), None)
    if row is None:
        raise Failed(f"{path.source}: no clock pin of {path.start}")
    return pin_object(row.pin, False)


def compare_case(folder, mode, check, spefs, work, timeout):
    name, corner_kind, kind, _ = check
    corner = paths.corner_folder(folder, mode, corner_kind)
    inputs = paths.session_inputs(os.path.join(corner, "sta.tcl"))
    periods = {}
    for other_mode in paths.MODES:
        periods[other_mode] = paths.clock_periods(os.path.join(paths.corner_folder(folder, other_mode, corner_kind),
                                                               "effective.sdc"))
    periods["func_core"] = periods["func"]["core_clk"]
    label = f"{os.path.basename(folder)} {mode}/{os.path.basename(corner)}/{name}"

    # Unfilled: sign-off's parasitics, checked against sign-off's slacks
    unfilled = paths.analyse(folder, mode, check, corner, inputs, periods, os.path.join(work, "signoff"), timeout)

    # Filled: the same session on the filled parasitics of this corner
    corner_name = os.path.basename(corner)
    if corner_name not in spefs:
        raise Failed(f"{label}: no filled parasitics for {corner_name}")
    filled_inputs = dict(inputs, spef=spefs[corner_name])
    facts = paths.read_facts(os.path.join(corner, "sta.tsv"))
    design = {"macros": facts["macros"], "cells": facts["cells"], "ports": facts["ports"],
              "gates": paths.gate_cells(inputs["libs"])}
    _, unclassified = paths.fact_worst(facts, kind, design)
    ends = list(dict.fromkeys(end for _, _, end, _ in unclassified if "/" in end))[:200]
    extra = [ends[index:index + 50] for index in range(0, len(ends), 50)]
    same = []
    for row in unfilled["rows"]:
        path = row["path"]
        if path is not None:
            end = pin_object(path.end_port or path.end_pin, bool(path.end_port))
            same.append((row["key"], start_pin(path), end))
    summary, own, same_paths, failing = filled_session(label, os.path.join(work, "filled", f"{mode}_{name}"),
                                               filled_inputs, periods["func_core"], kind, design, extra, same,
                                               timeout)
    for clock, period in periods[mode].items():
        if abs(summary["clocks"].get(clock, -1) - period) > 1e-4:
            raise Failed(f"{label}: filled session has {clock} at {summary['clocks'].get(clock)} ns")
    own_worst = min(path.slack for path in own)
    if abs(own_worst - summary["worst"][kind]) > paths.TOLERANCE:
        raise Failed(f"{label}: the queries found {own_worst:.4f} ns, the design's worst is "
                     f"{summary['worst'][kind]:.4f} ns")
    worst = paths.choose(own, design)
    failing_classes = {}
    for end, (role, port, slack, start) in failing.items():
        key = paths.classify_fact(kind, role, port, end, start, design)
        failing_classes[key] = failing_classes.get(key, 0) + 1
    rows = []
    for row in unfilled["rows"]:
        before = row["path"]
        after = worst.get(row["key"])
        if before is not None and row["key"] not in same_paths:
            raise Failed(f"{label}: the {row['title']} path from {before.start} to {before.end_pin} "
                         "was not timed with the fill")
        same = same_paths.get(row["key"])
        rows.append({"key": row["key"], "title": row["title"], "before": before, "after": after,
                     "same": same.slack if same else None, "same_path": same,
                     "failing": (row["failing"], failing_classes.pop(row["key"], 0)),
                     "moved": bool(before and after and (before.start, before.end_pin) != (after.start, after.end_pin))})
    if failing_classes:
        raise Failed(f"{label}: failing ends with the fill in classes without a row: {failing_classes}")

    # Time the worst paths with fill again without it, where they are not the ones of the unfilled session
    back = [(row["key"], start_pin(row["after"]),
             pin_object(row["after"].end_port or row["after"].end_pin, bool(row["after"].end_port)))
            for row in rows if row["moved"]]
    if back:
        back_worst, back_paths = back_session(label, os.path.join(work, "back", f"{mode}_{name}"), inputs,
                                              periods["func_core"], kind, design, back, timeout)
        if back_worst is None or abs(back_worst - unfilled["worst"]) > paths.TOLERANCE:
            raise Failed(f"{label}: the session without fill has a worst slack of {back_worst}, sign-off "
                         f"{unfilled['worst']:.4f} ns")
        for row in rows:
            row["back_path"] = back_paths.get(row["key"])
    return {"label": label, "folder": folder, "mode": mode, "check": name, "corner": corner_name, "rows": rows,
            "kind": kind, "gates": sorted(design["gates"]), "worst": (unfilled["worst"], summary["worst"][kind]),
            "total": (sum(slack for _, _, slack, _ in failing.values()), len(failing))}


# Report

def slack_text(value):
    return "none" if value is None else f"{value:.4f}"


def change_text(before, after):
    return "" if before is None or after is None else f"{1000 * (after - before):+.1f}"


def render_case(result):
    out = paths.heading(f"{result['mode']}, {result['corner']}, {result['check']}", "~")
    before, after = result["worst"]
    total, count = result["total"]
    if count == 0:
        failing = "no end fails"
    elif count == 1:
        failing = f"one end fails, by {total:.4f} ns"
    else:
        failing = f"{count} ends fail, by {total:.4f} ns in total"
    out += [f"Worst {result['check']} slack {before:.4f} ns without the fill (sign-off), {after:.4f} ns with it. "
            f"With the fill, {failing}.", ""]
    out += [".. list-table::", "   :header-rows: 1", "   :widths: 28 11 11 9 11 9 11", "",
            "   * - Class", "     - Without fill (ns)", "     - With fill (ns)", "     - Change (ps)",
            "     - Same path with fill (ns)", "     - Change (ps)", "     - Failing ends without / with fill"]
    moved = []
    for row in result["rows"]:
        first = row["before"].slack if row["before"] else None
        second = row["after"].slack if row["after"] else None
        out += [f"   * - {row['title']}", f"     - {slack_text(first)}", f"     - {slack_text(second)}",
                f"     - {change_text(first, second)}", f"     - {slack_text(row['same'])}",
                f"     - {change_text(first, row['same'])}", f"     - {row['failing'][0]} / {row['failing'][1]}"]
        if row["moved"]:
            moved.append(f"{row['title']} (now ``{row['after'].start}`` to "
                         f"``{row['after'].end_port or row['after'].end_pin}``)")
    out.append("")
    if moved:
        out += ["With the fill, another path is worst in: " + ", ".join(moved) + ".", ""]
    else:
        out += ["With the fill, the worst path of every class is the one it was without.", ""]
    return out


def render(context, cases, command):
    out = paths.heading(f"Density fill and timing, {context['name']}", "=")
    out += [f"Layout: {context['layout']} (DEF SHA-256 {context['hash'][:12]}), fill from {context['gds']}.", ""]
    if context["form"] == "net":
        added = ("The metal fill shapes of the filled GDS were added to sign-off's layout database as the special "
                 "net FILL_METAL with signal type GROUND, so the extraction counts every coupling to them as "
                 "capacitance to ground.")
    else:
        added = "The metal fill shapes of the filled GDS were added to sign-off's layout database as fill shapes."
    out += [added + " The database was then extracted with sign-off's rules and cut resistances, and each "
            "corner was written under the capacitance unit of sign-off's SPEF of that corner. The extraction "
            "without the fill, by the same script, matched sign-off's SPEF line by line (apart from the date "
            "and unit lines).", ""]
    out += [f"Regenerate with ``{command}``.", ""]
    out += paths.heading("Fill shapes", "-")
    out += [".. list-table::", "   :header-rows: 1", "", "   * - Layer", "     - Shapes", "     - Area (um2)"]
    for name, (count, area) in context["counts"].items():
        out += [f"   * - {name}", f"     - {count}", f"     - {area:.0f}"]
    out.append("")
    out += paths.heading("Capacitance", "-")
    totals = context["totals"]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - Nominal, all signal nets",
            "     - Without fill (pF)", "     - With fill (pF)", "     - Change"]
    for label, index in (("total", 0), ("to ground", 1), ("coupling, as seen by each net", 2)):
        first, second = totals[0][index] / 1000, totals[1][index] / 1000
        out += [f"   * - {label}", f"     - {first:.2f}", f"     - {second:.2f}",
                f"     - {100 * (second - first) / first:+.1f} %"]
    out.append("")
    out += context["spread"] + [""]
    out += ["Largest increases of net capacitance (nominal):", "", ".. list-table::", "   :header-rows: 1", "",
            "   * - Net", "     - Without fill (fF)", "     - With fill (fF)", "     - Change (fF)",
            "     - Change (%)"]
    for net, first, second in context["largest"]:
        out += [f"   * - ``{net}``", f"     - {first:.2f}", f"     - {second:.2f}", f"     - {second - first:+.2f}",
                f"     - {100 * (second - first) / first:+.1f}" if first > 0 else "     - "]
    out.append("")
    for folder in context["folders"]:
        out += paths.heading(f"Timing with {os.path.basename(folder)}", "-")
        for result in cases:
            if result["folder"] == folder:
                out += render_case(result)
    return "\n".join(out).rstrip() + "\n"


def cap_summary(before, after, largest_count):
    nets = sorted(set(before) | set(after))
    missing = [net for net in nets if net not in before or net not in after]
    if missing:
        raise Failed(f"{len(missing)} nets are in one SPEF only, for example {missing[0]}")
    totals = [[sum(caps[net][index] for net in nets) for index in range(3)] for caps in (before, after)]
    changes = [(net, before[net][0], after[net][0]) for net in nets]
    largest = sorted(changes, key=lambda item: item[2] - item[1], reverse=True)[:largest_count]
    ratios = sorted((second - first) / first for _, first, second in changes if first > 0)
    middle = ratios[len(ratios) // 2]
    upper = ratios[int(0.9 * len(ratios))]
    over = sum(1 for ratio in ratios if ratio > 0.2)
    fewer = sum(1 for _, first, second in changes if second < first - 1e-6)
    loss = max(first - second for _, first, second in changes)
    clocks = [net for net in nets if net.startswith("clknet_")]
    clock_before = sum(before[net][0] for net in clocks)
    clock_after = sum(after[net][0] for net in clocks)
    spread = (f"Over the {len(nets)} signal nets, the median net gains {100 * middle:.1f} % and the 90th percentile "
              f"{100 * upper:.1f} %. {over} nets gain more than 20 %, and {fewer} nets lose capacitance, "
              f"at most {loss:.2f} fF. "
              f"The {len(clocks)} clock tree nets (clknet_*) go from {clock_before / 1000:.2f} pF to "
              f"{clock_after / 1000:.2f} pF ({100 * (clock_after - clock_before) / clock_before:+.1f} %).")
    return totals, largest, spread, changes


def main():
    parser = argparse.ArgumentParser(description="Extract a block with its metal fill, time it as sign-off did "
                                                 "and split each slack change into clock and data parts.")
    parser.add_argument("folders", nargs="+", help="sign-off output folders of one layout, such as build/m2/b150_0.1.4")
    parser.add_argument("--gds", required=True, help="filled GDS of that layout")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--modes", default=",".join(paths.MODES), help="modes to time, comma-separated")
    parser.add_argument("--jobs", type=int, default=4, help="tool runs side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each tool run")
    parser.add_argument("--form", choices=("net", "fills"), default="net",
                        help="fill as a grounded special net, or as database fill shapes")
    parser.add_argument("--extract-only", action="store_true", help="stop after the capacitance comparison")
    options = parser.parse_args()

    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    folders = [os.path.abspath(folder) for folder in options.folders]
    try:
        # Check that every folder holds the same layout
        hashes = {folder: layout_hash(folder) for folder in folders}
        if len(set(hashes.values())) != 1:
            raise Failed("the sign-off folders hold different layouts: " +
                         ", ".join(f"{os.path.basename(folder)} {value[:12]}" for folder, value in hashes.items()))
        inputs = extraction_inputs(folders[0])
        factors = corner_factors(folders[0])
        say(f"layout {hashes[folders[0]][:12]}, sign-off's corners {factors}")

        # Take the fill out of the GDS
        fill = os.path.join(out, "fill.txt")
        units, outline, counts = export_fill(options.gds, fill)
        for name, (count, area) in counts.items():
            say(f"{name}: {count} fill shapes, {area:.0f} um2")

        # Extract with and without the fill
        nominal = {"none": os.path.join(out, "nominal_unfilled.spef"), "fill": os.path.join(out, "nominal_filled.spef")}
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, options.jobs)) as pool:
            runs = [pool.submit(extract, "extract_unfilled", out, inputs, nominal["none"], timeout=options.timeout),
                    pool.submit(extract, "extract_filled", out, inputs, nominal["fill"], fill, options.form, units,
                                outline, os.path.join(out, "filled.odb") if options.form == "net" else "",
                                options.timeout)]
            for run in runs:
                run.result()

        # Compare the unfilled extraction with sign-off's
        for folder in folders:
            for corner in sorted(corner_factors(folder)):
                difference = same_parasitics(nominal["none"], os.path.join(folder, "parasitics", corner + ".spef"))
                if difference:
                    raise Failed(f"the extraction without fill is not sign-off's {corner} SPEF of "
                                 f"{os.path.basename(folder)}: {difference}")
            say(f"the extraction without fill equals sign-off's SPEF of {os.path.basename(folder)}")

        # Compare the net capacitances
        if same_parasitics(nominal["fill"], nominal["none"]) is None:
            say("the extraction with the fill equals the one without, so the extraction did not see the fill")
        before, after = net_caps(nominal["none"]), net_caps(nominal["fill"])
        totals, largest, spread, changes = cap_summary(before, after, 20)
        with open(os.path.join(out, "nets.tsv"), "w") as handle:
            handle.write("net\tunfilled_fF\tfilled_fF\tunfilled_ground_fF\tfilled_ground_fF\t"
                         "unfilled_coupling_fF\tfilled_coupling_fF\n")
            for net, _, _ in sorted(changes, key=lambda item: item[2] - item[1], reverse=True):
                handle.write("\t".join([net] + [f"{value:.4f}" for pair in zip(before[net], after[net])
                                                for value in pair]) + "\n")
        say(f"total nominal capacitance {totals[0][0] / 1000:.2f} pF without fill, {totals[1][0] / 1000:.2f} pF with")
        say(spread)
        if options.extract_only:
            return 0

        # Write the filled corners as sign-off writes its own
        spefs = {}
        for corner, factor in factors.items():
            spefs[corner] = os.path.join(out, f"{corner}.spef")
            corner_spef(nominal["fill"], spefs[corner], factor)
        say("filled corner SPEFs written: " + ", ".join(f"{corner} x{factor:g}" for corner, factor in factors.items()))

        # Time each mode and check, without and with the fill
        modes = [mode for mode in options.modes.split(",") if mode]
        jobs = []
        for folder in folders:
            for mode in modes:
                for check in paths.CHECKS:
                    jobs.append((folder, mode, check, spefs, os.path.join(out, "timing", os.path.basename(folder)),
                                 options.timeout))
        # Each job runs two sessions one after the other
        cases = [None] * len(jobs)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            futures = {pool.submit(compare_case, *job): index for index, job in enumerate(jobs)}
            try:
                for future in concurrent.futures.as_completed(futures):
                    cases[futures[future]] = future.result()
            except BaseException:
                paths.STOP.set()
                for future in futures:
                    future.cancel()
                for process in SESSIONS + paths.SESSIONS:
                    if process.poll() is None:
                        process.kill()
                raise

        layout = os.path.join(options.folders[0], "layout", "final.odb")
        if not os.path.isfile(layout) or not os.path.samefile(layout, inputs["odb"]):
            layout = inputs["odb"]
        context = {"name": os.path.basename(out), "layout": layout, "form": options.form, "hash": hashes[folders[0]],
                   "gds": os.path.relpath(os.path.abspath(options.gds)), "counts": counts, "totals": totals,
                   "largest": largest, "spread": [spread], "folders": folders}
        command = " ".join(["python3", "scripts/fill/fill_parasitics.py"] +
                           [os.path.relpath(folder) for folder in folders] +
                           ["--gds", options.gds, "--out", options.out] +
                           (["--form", options.form] if options.form != "net" else []) +
                           (["--modes", options.modes] if options.modes != ",".join(paths.MODES) else []))
        report = os.path.join(out, "fillcap.rst")
        with open(report, "w") as handle:
            handle.write(render(context, cases, command))
        with open(os.path.join(out, "cases.tsv"), "w") as handle:
            handle.write("run\tmode\tcheck\tclass\tunfilled_ns\tfilled_ns\tsame_path_filled_ns\tmoved\t"
                         "failing_unfilled\tfailing_filled\n")
            for result in cases:
                for row in result["rows"]:
                    handle.write("\t".join([os.path.basename(result["folder"]), result["mode"], result["check"],
                                            row["key"], slack_text(row["before"].slack if row["before"] else None),
                                            slack_text(row["after"].slack if row["after"] else None),
                                            slack_text(row["same"]), str(int(row["moved"])),
                                            str(row["failing"][0]), str(row["failing"][1])]) + "\n")
        say(f"wrote {report}")

        # Split each slack change into clock and data parts
        manifest = {"name": context["name"], "command": command,
                    "gates": sorted(set().union(*(result["gates"] for result in cases))), "cases": []}
        for result in cases:
            rows = []
            for row in result["rows"]:
                entry = {"key": row["key"], "title": row["title"]}
                if row["before"] is not None:
                    entry["same"] = {"before": fill_split.path_entry(row["before"], out),
                                     "after": fill_split.path_entry(row["same_path"], out)}
                if row["moved"]:
                    entry["back"] = {"before": fill_split.path_entry(row["back_path"], out),
                                     "after": fill_split.path_entry(row["after"], out)}
                rows.append(entry)
            manifest["cases"].append({"run": os.path.basename(result["folder"]), "mode": result["mode"],
                                      "check": result["check"], "kind": result["kind"], "corner": result["corner"],
                                      "rows": rows})
        with open(os.path.join(out, fill_split.MANIFEST), "w") as handle:
            json.dump(manifest, handle, indent=1)
        fill_split.report(out)
    except (Failed, paths.Unreadable, fill_split.Mismatch) as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
