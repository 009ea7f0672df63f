#!/usr/bin/env python3
# Clock and data parts of the fill's slack change

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import path_table as paths  # noqa: E402

# Allow for the reports' rounding to 0.1 ps, which leaves each time within 0.05 ps
LIMIT = 0.0005
MANIFEST = "split.json"
TABLES = (("same", "Worst path without fill, timed again with the fill"),
          ("back", "Worst path with fill, timed again without it"))

say = paths.say


class Mismatch(Exception):
    pass


# Clock and data points of one path

def arrival_time(path):
    for row in path.rows:
        if row.text == "data arrival time":
            return row.time
    raise Mismatch(f"{path.source}: path to {path.end_pin} has no data arrival time")


def points(path):
    launch, capture = path.launch, path.capture
    edge = next((row.time for row in launch if paths.CLOCK_EDGE.match(row.text)), 0.0)

    # Find the launching clock pin, or the reference pin of the input delay
    if path.start_port:
        external = next((index for index, row in enumerate(launch) if row.text == "input external delay"), None)
        if external is None:
            raise Mismatch(f"{path.source}: input port path to {path.end_pin} has no input external delay")
        reference = [row for row in launch[:external] if row.pin]
        launch_pin = reference[-1] if reference else None
        data_start = launch[external].time
        first = external + 1
    else:
        first = next((index for index, row in enumerate(launch) if row.pin and row.instance == path.start), None)
        if first is None:
            raise Mismatch(f"{path.source}: no clock pin of {path.start} on the path to {path.end_pin}")
        launch_pin = launch[first]
        data_start = launch_pin.time
        first += 1
    launch_clock = [row for row in launch[:first] if row.pin and row is not launch_pin] + \
        ([launch_pin] if launch_pin else [])

    # Find the capturing clock pin, or the reference pin of the output delay
    capture_edge = next((row.time for row in capture if paths.CLOCK_EDGE.match(row.text)), None)
    if path.end_port:
        reference = [row for row in capture if row.pin]
        capture_pin = reference[-1] if reference else None
    else:
        end_instance = path.end_pin.rpartition("/")[0]
        capture_pin = next((row for row in capture if row.pin and row.instance == end_instance), None)
        if capture_pin is None and capture_edge is not None:
            raise Mismatch(f"{path.source}: no capturing clock pin of {end_instance}")
    capture_clock = []
    for row in capture:
        if row.pin:
            capture_clock.append(row)
        if row is capture_pin:
            break

    arrival = arrival_time(path)
    checks = [row for row in capture if paths.CHECK_LABEL.match(row.text)]
    if len(checks) > 1:
        raise Mismatch(f"{path.source}: path to {path.end_pin} has {len(checks)} check lines")
    return {
        "edge": edge, "capture_edge": capture_edge,
        "launch_pin": launch_pin.pin if launch_pin else None, "capture_pin": capture_pin.pin if capture_pin else None,
        "launch": (launch_pin.time - edge) if launch_pin else 0.0,
        "capture": (capture_pin.time - capture_edge) if capture_pin and capture_edge is not None else 0.0,
        "pessimism": sum(row.delay for row in capture if row.text == "clock reconvergence pessimism"),
        "check": checks[0].delay if checks else 0.0,
        "data": arrival - data_start,
        "launch_clock": launch_clock, "capture_clock": capture_clock,
        "data_rows": [row for row in launch[first:] if row.pin],
    }


def pin_list(rows):
    return [(row.pin, row.edge) for row in rows]


# Split of one slack change
# Every part is given as its share of the slack change, so that a positive part is slack gained.
def split(before, after, kind):
    for name in ("start", "end_pin"):
        if getattr(before, name) != getattr(after, name):
            raise Mismatch(f"{after.source}: path from {after.start} to {after.end_pin} is not the one of "
                           f"{before.source} ({before.start} to {before.end_pin})")
    first, second = points(before), points(after)
    if (first["edge"], first["capture_edge"]) != (second["edge"], second["capture_edge"]):
        raise Mismatch(f"{after.source}: clock edges differ from {before.source} on the path to {after.end_pin}")
    sign = 1.0 if kind == "max" else -1.0
    launch = second["launch"] - first["launch"]
    capture = (second["capture"] + second["pessimism"]) - (first["capture"] + first["pessimism"])
    data = second["data"] - first["data"]
    parts = {
        "change": after.slack - before.slack,
        "launch": launch, "capture": capture,
        "pessimism": second["pessimism"] - first["pessimism"],
        "clock": sign * (capture - launch),
        "data_delay": data, "data": -sign * data,
        "check": sign * (second["check"] - first["check"]),
    }
    parts["remainder"] = parts["change"] - parts["clock"] - parts["data"] - parts["check"]
    routes = []
    if (first["launch_pin"], first["capture_pin"]) != (second["launch_pin"], second["capture_pin"]):
        routes.append("other reference pin")
    elif pin_list(first["launch_clock"]) != pin_list(second["launch_clock"]) or \
            pin_list(first["capture_clock"]) != pin_list(second["capture_clock"]):
        routes.append("other clock route")
    if pin_list(first["data_rows"]) != pin_list(second["data_rows"]):
        routes.append("other data route")
    parts["route"] = ", ".join(routes) if routes else "same pins"
    if abs(parts["remainder"]) > LIMIT:
        raise Mismatch(f"{after.source}: the parts of the slack change from {before.slack:.4f} to "
                       f"{after.slack:.4f} ns on the path to {after.end_pin} leave {1000 * parts['remainder']:+.2f} ps "
                       f"(clock {1000 * parts['clock']:+.2f}, data {1000 * parts['data']:+.2f}, check "
                       f"{1000 * parts['check']:+.2f} ps), more than {1000 * LIMIT:.1f} ps")
    return parts


# Paths named by the manifest

def path_entry(path, base):
    return {"file": os.path.relpath(path.source, base), "start": path.start, "end": path.end_pin,
            "slack": path.slack}


def find_path(entry, base, cache):
    file = os.path.join(base, entry["file"])
    if file not in cache:
        found = paths.parse_report(file)
        nets = file[:-4] + ".json"
        if os.path.isfile(nets):
            paths.attach_coordinates(found, nets)
        cache[file] = found
    matches = [path for path in cache[file] if path.start == entry["start"] and path.end_pin == entry["end"]
               and abs(path.slack - entry["slack"]) < 1e-6]
    if not matches:
        raise Mismatch(f"{file}: no path from {entry['start']} to {entry['end']} with slack {entry['slack']:.4f} ns")
    return matches[0]


# Clock path and data path of one split

def branch_point(launch_rows, capture_rows):
    common = None
    for first, second in zip(launch_rows, capture_rows):
        if first.pin != second.pin:
            break
        common = first.pin
    return common


def stage_delays(rows):
    stages = {}
    for index, row in enumerate(rows):
        if row.fanout is None:
            continue
        load = rows[index + 1] if index + 1 < len(rows) and rows[index + 1].fanout is None else None
        stages[row.pin] = (row, row.delay + (load.delay if load else 0.0))
    return stages


def number_text(value):
    return "none" if value is None else f"{value:.4f}"


def change_ps(before, after):
    return "" if before is None or after is None else f"{1000 * (after - before):+.1f}"


def clock_table(title, first_rows, second_rows, gates):
    stages = [row for row in second_rows if row.fanout is not None and not row.is_port]
    gated = [row for row in stages if row.cell in gates]
    old = {row.pin: row for row in first_rows}
    out = [".. list-table:: " + title, "   :header-rows: 1", "",
           "   * - Pin", "     - Cell", "     - Load without / with fill (fF)",
           "     - Arrival without / with fill (ns)", "     - Change (ps)"]
    for row in second_rows:
        if row.fanout is None and row is not second_rows[-1]:
            continue
        before = old.get(row.pin)
        load = f"{before.cap:.1f} / {row.cap:.1f}" if before and row.cap is not None else ""
        out += [f"   * - ``{row.pin}``", f"     - {row.cell}", f"     - {load}",
                f"     - {number_text(before.time if before else None)} / {row.time:.4f}",
                f"     - {change_ps(before.time if before else None, row.time)}"]
    return out + [""], len(stages), gated


def gate_text(rows):
    if not rows:
        return "no clock gate"
    return ("the clock gate " if len(rows) == 1 else "the clock gates ") + \
        ", ".join(f"``{row.instance}`` ({row.cell})" for row in rows)


def worst_detail(before, after, parts, gates, count):
    first, second = points(before), points(after)
    common = branch_point(second["launch_clock"], second["capture_clock"])
    launch_table, launch_stages, launch_gates = clock_table("Launch clock path", first["launch_clock"],
                                                            second["launch_clock"], gates)
    capture_table, capture_stages, capture_gates = clock_table("Capture clock path", first["capture_clock"],
                                                               second["capture_clock"], gates)
    out = [f"The path runs from ``{after.start}`` to ``{after.end_pin}``, with a slack of {before.slack:.4f} ns "
           f"without fill and {after.slack:.4f} ns with it ({1000 * parts['change']:+.1f} ps). Of the change, "
           f"{1000 * parts['clock']:+.1f} ps is the clock part (launch {1000 * parts['launch']:+.1f} ps, capture "
           f"{1000 * parts['capture']:+.1f} ps, of which {1000 * parts['pessimism']:+.1f} ps pessimism credit), "
           f"{1000 * parts['data']:+.1f} ps the data part and "
           f"{1000 * parts['check']:+.1f} ps the check time part.", ""]
    out += [f"The launch clock passes {launch_stages} cells, among them {gate_text(launch_gates)}, and the "
            f"capture clock {capture_stages} cells, among them {gate_text(capture_gates)}. The two clock paths "
            f"part after ``{common}``. The tables list every driving stage and the register's clock pin.", ""]
    out += launch_table + capture_table

    # Rank the data stages by the delay they gained
    old, new = stage_delays(first["data_rows"]), stage_delays(second["data_rows"])
    gains = sorted(((delay - old[pin][1], pin, row, old[pin][0], old[pin][1], delay)
                    for pin, (row, delay) in new.items() if pin in old), key=lambda item: item[0], reverse=True)
    out += [f"The data path has {len(new)} driving stages. Those that gained most (driver delay and the wire to "
            "the next pin) are:", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - Net", "     - Driver", "     - Load without / with fill (fF)",
            "     - Stage delay without / with fill (ns)", "     - Change (ps)"]
    for gain, pin, row, old_row, old_delay, delay in gains[:count]:
        net = after.nets.get(pin) or before.nets.get(pin) or pin
        out += [f"   * - ``{net}``", f"     - ``{pin}`` ({row.cell})",
                f"     - {old_row.cap:.1f} / {row.cap:.1f}", f"     - {old_delay:.4f} / {delay:.4f}",
                f"     - {1000 * gain:+.1f}"]
    out.append("")
    return out


# Report

def part_cells(parts):
    names = ("change", "launch", "capture", "pessimism", "clock", "data", "check", "remainder")
    return [f"{round(1000 * parts[name], 1) + 0.0:+.1f}" for name in names]


def split_table(rows):
    out = [".. list-table::", "   :header-rows: 1", "   :widths: 22 8 8 7 7 7 7 7 7 7 7",
           "", "   * - Class", "     - Without fill (ns)", "     - With fill (ns)", "     - Change (ps)",
           "     - Launch clock (ps)", "     - Capture clock (ps)", "     - Of which pessimism credit (ps)",
           "     - Clock part (ps)", "     - Data part (ps)", "     - Check time part (ps)", "     - Remainder (ps)"]
    notes = []
    for row in rows:
        parts = row["parts"]
        out += [f"   * - {row['title']}", f"     - {row['before'].slack:.4f}", f"     - {row['after'].slack:.4f}"]
        out += [f"     - {cell}" for cell in part_cells(parts)]
        if parts["route"] != "same pins":
            notes.append(f"{row['title']} ({parts['route']})")
    out.append("")
    if notes:
        out += ["The path with fill is not pin for pin the one without in: " + ", ".join(notes) + ".", ""]
    return out


def render(name, cases, details, command):
    out = paths.heading(f"Clock and data parts of the fill's slack change, {name}", "=")
    out += ["Each row compares one path timed on sign-off's parasitics with the same path, between the same pins, "
            "timed on the parasitics with the metal fill. The slack change is split into the change of the clock "
            "arrivals, the change of the data path delay and the change of the library check time. The launch "
            "column is the change of the arrival at the launching clock pin, or for an input port at the "
            "reference pin that the input delay counts from. The constraints count the port budgets from the mean "
            "clock arrival at the registers (sdc/hsu.sdc) and pick that reference pin from the arrivals of each "
            "session, so with the fill a port path can count from another register's clock pin. The capture "
            "column is the change of the arrival at "
            "the capturing clock pin (the reference pin for an output port) together with the change of the "
            "clock reconvergence pessimism credit, which is also listed on its own. A later arrival is a positive "
            "change.", ""]
    out += ["The clock, data and check parts are given as slack, so that a negative part is slack lost. For "
            "setup the clock part is the capture change less the launch change, and the data part is the data "
            "path delay change (clock-to-output included) with its sign reversed. For hold both signs are "
            "reversed, so the clock part is the launch change less the capture change and the data part equals "
            "the data path delay change. The remainder is the slack change less the three parts, and the script "
            f"fails when it exceeds {1000 * LIMIT:.1f} ps.", ""]
    out += [f"Regenerate with ``{command}``.", ""]
    folders = list(dict.fromkeys(case["run"] for case in cases))
    for folder in folders:
        out += paths.heading(f"Timing with {folder}", "-")
        for case in cases:
            if case["run"] != folder:
                continue
            out += paths.heading(f"{case['mode']}, {case['corner']}, {case['check']}", "~")
            for table, title in TABLES:
                rows = case["tables"][table]
                if rows:
                    out += [title + ":", ""] + split_table(rows)
                elif table == "back":
                    out += ["With the fill, the worst path of every class is the one it was without.", ""]
        if folder in details:
            out += paths.heading(f"Worst register-to-register setup path with fill, {folder}", "~")
            out += details[folder]
    return "\n".join(out).rstrip() + "\n"


def write_tsv(target, cases):
    columns = ("change", "launch", "capture", "pessimism", "clock", "data_delay", "data", "check", "remainder")
    with open(target, "w") as handle:
        handle.write("\t".join(["run", "mode", "check", "class", "table", "start", "end", "unfilled_ns", "filled_ns"] +
                               [name + "_ps" for name in columns] + ["route"]) + "\n")
        for case in cases:
            for table, _ in TABLES:
                for row in case["tables"][table]:
                    parts = row["parts"]
                    handle.write("\t".join([case["run"], case["mode"], case["check"], row["key"], table,
                                            row["after"].start, row["after"].end_pin,
                                            f"{row['before'].slack:.4f}", f"{row['after'].slack:.4f}"] +
                                           [f"{round(1000 * parts[name], 2) + 0.0:.2f}" for name in columns] +
                                           [parts["route"]]) + "\n")


def report(out, net_count=8):
    with open(paths.need(os.path.join(out, MANIFEST))) as handle:
        manifest = json.load(handle)
    cache = {}
    cases, details, summary = [], {}, {}
    for case in manifest["cases"]:
        tables = {table: [] for table, _ in TABLES}
        for row in case["rows"]:
            for table, _ in TABLES:
                entry = row.get(table)
                if not entry:
                    continue
                before, after = find_path(entry["before"], out, cache), find_path(entry["after"], out, cache)
                parts = split(before, after, case["kind"])
                tables[table].append({"key": row["key"], "title": row["title"], "before": before, "after": after,
                                      "parts": parts})
                # Describe the worst register-to-register path with fill of the functional setup check
                worst = table == "back" or not row.get("back")
                if (case["mode"], case["check"], row["key"], worst) == ("func", "setup", "reg2reg", True):
                    details[case["run"]] = worst_detail(before, after, parts, set(manifest["gates"]), net_count)
                    summary[case["run"]] = parts
        cases.append(dict(case, tables=tables))
        say(f"{case['run']} {case['mode']}/{case['corner']}/{case['check']}: "
            f"{sum(len(rows) for rows in tables.values())} paths split within {1000 * LIMIT:.1f} ps")
    with open(os.path.join(out, "split.rst"), "w") as handle:
        handle.write(render(manifest["name"], cases, details, manifest["command"]))
    write_tsv(os.path.join(out, "split.tsv"), cases)
    say(f"wrote {os.path.join(out, 'split.rst')} and split.tsv")
    for run, parts in summary.items():
        say(f"{run} worst reg2reg setup path with fill: change {1000 * parts['change']:+.1f} ps, clock "
            f"{1000 * parts['clock']:+.1f} ps (launch {1000 * parts['launch']:+.1f}, capture "
            f"{1000 * parts['capture']:+.1f}), data {1000 * parts['data']:+.1f} ps, "
            f"check {1000 * parts['check']:+.1f} ps")
    return cases


def main():
    parser = argparse.ArgumentParser(description="Split the fill's slack changes of a fill timing folder into clock "
                                                 "and data parts, again from its reports.")
    parser.add_argument("out", help="output folder of scripts/fill/fill_parasitics.py")
    options = parser.parse_args()
    try:
        report(os.path.abspath(options.out))
    except (Mismatch, paths.Unreadable) as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
