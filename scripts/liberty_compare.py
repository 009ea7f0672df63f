#!/usr/bin/env python3
# Liberty revision comparison

import argparse
import itertools
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
TIMING_TABLES = DELAY_TABLES + CONSTRAINT_TABLES
SLEW_VARIABLES = ("input_net_transition", "input_transition_time")
LOAD_VARIABLES = ("total_output_net_capacitance",)
DATA_VARIABLES = ("constrained_pin_transition",)
CLOCK_VARIABLES = ("related_pin_transition",)
TIME_UNITS = {"1ns": 1000.0, "1ps": 1.0, "10ps": 10.0, "100ps": 100.0}
CAP_UNITS = {"pf": 1000.0, "ff": 1.0}
INDEX_TOLERANCE = 1e-9
PERCENT_FLOOR_PS = 1.0


class LibertyError(Exception):
    pass


# Tokens
TOKEN = re.compile(
    r'(?P<space>[ \t\r\f\v]+)|(?P<newline>\n)|(?P<comment>/\*.*?\*/)'
    r'|(?P<string>"(?:[^"\\\n]|\\[ \t\r]*\n|\\.)*")|(?P<continuation>\\[ \t\r]*\n)'
    r'|(?P<punct>[{}();:,])|(?P<word>[^\s{}();:,"\\]+)|(?P<other>.)',
    re.S,
)


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other" or (kind == "word" and value.startswith("/*")):
            what = "unterminated string" if value == '"' else f"unexpected '{value[:20]}'"
            if value.startswith("/*"):
                what = "unterminated comment"
            raise LibertyError(f"{path}:{line}: {what}")
        if kind == "string":
            tokens.append(("string", re.sub(r"\\[ \t\r]*\n", " ", value[1:-1]), line))
        elif kind in ("punct", "word"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


# Groups and attributes
def parse(tokens, path):
    position = 0

    def fail(message, line):
        raise LibertyError(f"{path}:{line}: {message}")

    def take_args(line):
        nonlocal position
        args = []
        current = []
        while True:
            if position >= len(tokens):
                fail("argument list is not closed", line)
            kind, value, at = tokens[position]
            position += 1
            if kind == "punct" and value == ")":
                break
            if kind == "punct" and value == ",":
                args.append(" ".join(current))
                current = []
            elif kind == "punct":
                fail(f"unexpected '{value}' in an argument list", at)
            else:
                current.append(value)
        if current or args:
            args.append(" ".join(current))
        return args

    def parse_body(group):
        nonlocal position
        while position < len(tokens):
            kind, name, line = tokens[position]
            if kind == "punct" and name == "}":
                position += 1
                return group
            if kind != "word":
                fail(f"expected a name, found '{name}'", line)
            position += 1
            if position >= len(tokens):
                fail(f"file ends after '{name}'", line)
            _, following, _ = tokens[position]
            if following == ":":
                position += 1
                value = []
                while position < len(tokens):
                    kind, token, at = tokens[position]
                    if kind == "punct" and token == ";":
                        position += 1
                        break
                    if kind == "punct" and token == "}":
                        break
                    if at != line and value:
                        break
                    if kind == "punct":
                        fail(f"unexpected '{token}' in attribute {name}", at)
                    value.append(token)
                    position += 1
                if not value:
                    fail(f"attribute {name} has no value", line)
                group.attributes.setdefault(name, []).append(" ".join(value))
            elif following == "(":
                position += 1
                args = take_args(line)
                if position < len(tokens) and tokens[position][1] == "{":
                    position += 1
                    group.groups.append(parse_body(Group(name, args, line)))
                else:
                    if position < len(tokens) and tokens[position][1] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(args)
            else:
                fail(f"expected ':' or '(' after '{name}', found '{following}'", line)
        fail(f"group {group.kind} ({', '.join(group.args)}) is not closed", group.line)

    if len(tokens) < 4 or tokens[0][1] != "library" or tokens[1][1] != "(":
        raise LibertyError(f"{path}: the file does not start with a library group")
    position = 2
    args = take_args(tokens[0][2])
    if position >= len(tokens) or tokens[position][1] != "{":
        fail("the library group has no body", tokens[0][2])
    position += 1
    library = parse_body(Group("library", args, tokens[0][2]))
    if position != len(tokens):
        fail("text after the end of the library group", tokens[position][2])
    return library


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise LibertyError(f"{where}: '{text}' is not a number") from None


def numbers(text, where):
    return [number(item, where) for item in text.replace(",", " ").split()]


# Library model
class Table:
    def __init__(self, kind, variables, indices, values, line):
        self.kind = kind
        self.variables = variables
        self.indices = indices
        self.values = values
        self.line = line

    def value(self, positions):
        offset = 0
        for axis, position in enumerate(positions):
            offset = offset * len(self.indices[axis]) + position
        return self.values[offset]


class Arc:
    def __init__(self, related, timing_type, sense, when):
        self.related = related
        self.timing_type = timing_type
        self.sense = sense
        self.when = when
        self.tables = {}
        self.unhandled = []

    def label(self, pin):
        text = f"{pin} <- {self.related or '(none)'} {self.timing_type}"
        if self.sense:
            text += f" {self.sense}"
        if self.when:
            text += f" when {self.when}"
        return text


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.capacitance = {}
        self.ranges = {}
        self.arcs = {}


class Cell:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.sequential = False
        self.pins = {}


class Library:
    def __init__(self, path, name, revision, time_scale, cap_scale):
        self.path = path
        self.name = name
        self.revision = revision
        self.time_scale = time_scale
        self.cap_scale = cap_scale
        self.cells = {}


def read_table(group, templates, path):
    where = f"{path}:{group.line}"
    template_name = group.args[0] if group.args else ""
    values_attribute = group.attributes.get("values")
    if not values_attribute:
        raise LibertyError(f"{where}: table {group.kind} has no values")
    values = []
    for text in values_attribute[0]:
        values += numbers(text, where)
    if template_name == "scalar":
        if len(values) != 1:
            raise LibertyError(f"{where}: scalar table holds {len(values)} values")
        return Table(group.kind, [], [], values, group.line)
    template = templates.get(template_name)
    if template is None:
        raise LibertyError(f"{where}: table template '{template_name}' is not defined")
    variables = []
    indices = []
    for axis in (1, 2, 3):
        variable = template.attribute(f"variable_{axis}")
        if variable is None:
            break
        index = group.attribute(f"index_{axis}") or template.attribute(f"index_{axis}")
        if index is None:
            raise LibertyError(f"{where}: no index_{axis} in the table or template '{template_name}'")
        variables.append(variable)
        indices.append(numbers(" ".join(index), where))
    if not variables:
        raise LibertyError(f"{where}: template '{template_name}' names no variables")
    expected = 1
    for index in indices:
        expected *= len(index)
    if len(values) != expected:
        raise LibertyError(f"{where}: table {group.kind} holds {len(values)} values, its indices need {expected}")
    return Table(group.kind, variables, indices, values, group.line)


def read_library(path):
    print(f"liberty_compare: reading {path}", file=sys.stderr)
    with open(path) as handle:
        root = parse(tokenize(handle.read(), path), path)
    revision = root.attribute("revision", "")
    match = re.search(r"Revision:\s*([^\s$]+)", revision)
    revision = match.group(1) if match else revision

    # Units
    time_unit = root.attribute("time_unit", "1ns").replace(" ", "").lower()
    if time_unit not in TIME_UNITS:
        raise LibertyError(f"{path}: time_unit '{time_unit}' is not handled")
    load_unit = root.attribute("capacitive_load_unit")
    if load_unit is None or len(load_unit) != 2 or load_unit[1].lower() not in CAP_UNITS:
        raise LibertyError(f"{path}: capacitive_load_unit {load_unit} is not handled")
    cap_scale = number(load_unit[0], path) * CAP_UNITS[load_unit[1].lower()]
    library = Library(path, root.args[0] if root.args else "", revision, TIME_UNITS[time_unit], cap_scale)
    templates = {group.args[0]: group for group in root.children("lu_table_template") if group.args}

    for group in root.children("cell"):
        if not group.args:
            raise LibertyError(f"{path}:{group.line}: cell without a name")
        cell = Cell(group.args[0], group.line)
        for kind in ("bus", "bundle"):
            if group.children(kind):
                raise LibertyError(f"{path}:{group.line}: {cell.name} has {kind} groups, which are not handled")
        cell.sequential = any(group.children(kind) for kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"))
        for pin_group in group.children("pin"):
            for name in pin_group.args:
                cell.pins[name] = read_pin(name, pin_group, templates, path)
        if cell.name in library.cells:
            raise LibertyError(f"{path}:{group.line}: cell {cell.name} is defined twice")
        library.cells[cell.name] = cell
    if not library.cells:
        raise LibertyError(f"{path}: no cells")
    print(f"liberty_compare: {len(library.cells)} cells, revision {library.revision}", file=sys.stderr)
    return library


def read_pin(name, group, templates, path):
    pin = Pin(name, group.attribute("direction", "").strip('"'))
    where = f"{path}:{group.line}"
    for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
        if group.attribute(attribute) is not None:
            pin.capacitance[attribute] = number(group.attribute(attribute), where)
    for attribute in ("rise_capacitance_range", "fall_capacitance_range"):
        value = group.attribute(attribute)
        if value is not None:
            if len(value) != 2:
                raise LibertyError(f"{where}: {attribute} needs two values")
            pin.ranges[attribute] = (number(value[0], where), number(value[1], where))
    for timing in group.children("timing"):
        related = " ".join(timing.attribute("related_pin", "").split())
        arc = Arc(related, timing.attribute("timing_type", "combinational"),
                  timing.attribute("timing_sense", ""), timing.attribute("when", ""))
        key = (arc.related, arc.timing_type, arc.sense, arc.when)
        repeat = 1
        while key + (repeat,) in pin.arcs:
            repeat += 1
        for table_group in timing.groups:
            if table_group.kind in TIMING_TABLES:
                arc.tables[table_group.kind] = read_table(table_group, templates, path)
            else:
                arc.unhandled.append(table_group.kind)
        pin.arcs[key + (repeat,)] = arc
    return pin


# Comparison of one table
def match_index(old, new):
    pairs = []
    only_old = []
    only_new = list(new)
    used = set()
    for old_position, value in enumerate(old):
        found = None
        for new_position, other in enumerate(new):
            if new_position not in used and abs(value - other) <= INDEX_TOLERANCE * max(1.0, abs(value)):
                found = new_position
                break
        if found is None:
            only_old.append(value)
        else:
            used.add(found)
            pairs.append((old_position, found))
            only_new.remove(new[found])
    return pairs, only_old, only_new


def percent(old, new, scale):
    if abs(old) * scale < PERCENT_FLOOR_PS:
        return None
    return 100.0 * (new - old) / abs(old)


class TableResult:
    def __init__(self):
        self.notes = []
        self.points = []
        self.differences = []
        self.percents = []
        self.compared = 0
        self.changed = False


def point_value(variable, point, table, where):
    if variable in SLEW_VARIABLES:
        return point["slew"]
    if variable in LOAD_VARIABLES:
        return point["load"]
    if variable in DATA_VARIABLES:
        return point["data"]
    if variable in CLOCK_VARIABLES:
        return point["clock"]
    raise LibertyError(f"{where}: {table.kind} uses variable '{variable}', which has no named point")


def compare_table(old, new, points, time_scale, where):
    result = TableResult()
    if old.variables != new.variables:
        result.notes.append(f"variables differ ({', '.join(old.variables)} / {', '.join(new.variables)}), not compared")
        result.changed = True
        return result
    axis_pairs = []
    for axis, variable in enumerate(old.variables):
        pairs, only_old, only_new = match_index(old.indices[axis], new.indices[axis])
        if only_old or only_new:
            result.changed = True
            result.notes.append(
                f"index_{axis + 1} ({variable}) differs: only in old {format_list(only_old)}, "
                f"only in new {format_list(only_new)}, compared at {len(pairs)} shared values")
        axis_pairs.append(pairs)

    # Whole table at shared points
    for combination in itertools.product(*axis_pairs):
        old_value = old.value([pair[0] for pair in combination])
        new_value = new.value([pair[1] for pair in combination])
        result.compared += 1
        result.differences.append((new_value - old_value) * time_scale)
        change = percent(old_value, new_value, time_scale)
        if change is not None:
            result.percents.append(change)
        if new_value != old_value:
            result.changed = True
    if not result.compared:
        result.notes.append("no shared index points, not compared")
        return result

    # Named points
    for point in points:
        chosen = []
        for axis, variable in enumerate(old.variables):
            target = point_value(variable, point, old, where)
            chosen.append(min(axis_pairs[axis], key=lambda pair: abs(old.indices[axis][pair[0]] - target)))
        coordinates = [old.indices[axis][pair[0]] for axis, pair in enumerate(chosen)]
        old_value = old.value([pair[0] for pair in chosen])
        new_value = new.value([pair[1] for pair in chosen])
        result.points.append((coordinates, old_value * time_scale, new_value * time_scale,
                              percent(old_value, new_value, time_scale)))
    return result


def format_list(values):
    return "[" + ", ".join(f"{value:g}" for value in values) + "]" if values else "[]"


def format_percent(value):
    return "     n/a" if value is None else f"{value:+7.2f}%"


def describe_point(variables, coordinates, time_scale, cap_scale):
    parts = []
    for variable, value in zip(variables, coordinates):
        if variable in LOAD_VARIABLES:
            parts.append(f"load {value * cap_scale:g} fF")
        elif variable in DATA_VARIABLES:
            parts.append(f"data slew {value * time_scale / 1000.0:g} ns")
        elif variable in CLOCK_VARIABLES:
            parts.append(f"clock slew {value * time_scale / 1000.0:g} ns")
        else:
            parts.append(f"slew {value * time_scale / 1000.0:g} ns")
    return ", ".join(parts) if parts else "scalar"


# Comparison of one cell
class CellResult:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.notes = []
        self.changed = False
        self.shape = False
        self.skipped = []
        self.changes = set()
        self.cap_percents = []
        self.range_low_percents = []
        self.range_high_percents = []
        self.kinds = {"delay": [], "transition": [], "constraint": []}
        self.kind_differences = {"delay": [], "transition": [], "constraint": []}


def table_family(kind):
    if kind in CONSTRAINT_TABLES:
        return "constraint"
    if kind.endswith("transition"):
        return "transition"
    return "delay"


def range_text(pair, scale):
    return f"{pair[0] * scale:.3f}-{pair[1] * scale:.3f}"


def compare_cell(old_cell, new_cell, old_library, new_library, options):
    result = CellResult(old_cell.name)
    lines = result.lines
    time_scale = old_library.time_scale
    cap_scale = old_library.cap_scale
    lines.append(f"Cell {old_cell.name}" + ("  (sequential)" if old_cell.sequential else ""))

    # Pins present in one revision only
    for name in sorted(set(old_cell.pins) ^ set(new_cell.pins)):
        side = "old" if name in old_cell.pins else "new"
        result.notes.append(f"pin {name} is only in the {side} revision")
        result.changed = result.shape = True
    shared = [name for name in old_cell.pins if name in new_cell.pins]

    # Input pin capacitance
    inputs = [name for name in shared if old_cell.pins[name].direction in ("input", "inout")]
    if inputs:
        lines.append("  Input pin capacitance (fF)")
        lines.append(f"    {'pin':<10} {'attribute':<24} {'old':>13} {'new':>13} {'change (lo/hi)':>17}")
    for name in inputs:
        old_pin = old_cell.pins[name]
        new_pin = new_cell.pins[name]
        label = name
        for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if attribute not in old_pin.capacitance and attribute not in new_pin.capacitance:
                continue
            if attribute not in old_pin.capacitance or attribute not in new_pin.capacitance:
                side = "old" if attribute in old_pin.capacitance else "new"
                result.notes.append(f"pin {name}: {attribute} only in the {side} revision")
                result.changed = result.shape = True
                continue
            old_value = old_pin.capacitance[attribute]
            new_value = new_pin.capacitance[attribute]
            change = 100.0 * (new_value - old_value) / old_value if old_value else None
            if attribute == "capacitance" and change is not None:
                result.cap_percents.append(change)
            if new_value != old_value:
                result.changed = True
                result.changes.add("cap")
            lines.append(f"    {label:<10} {attribute:<24} {old_value * cap_scale:13.4f} "
                         f"{new_value * cap_scale:13.4f} {format_percent(change):>17}")
            label = ""
        for attribute in ("rise_capacitance_range", "fall_capacitance_range"):
            if attribute not in old_pin.ranges and attribute not in new_pin.ranges:
                continue
            if attribute not in old_pin.ranges or attribute not in new_pin.ranges:
                side = "old" if attribute in old_pin.ranges else "new"
                result.notes.append(f"pin {name}: {attribute} only in the {side} revision")
                result.changed = result.shape = True
                continue
            old_pair = old_pin.ranges[attribute]
            new_pair = new_pin.ranges[attribute]
            low = 100.0 * (new_pair[0] - old_pair[0]) / old_pair[0] if old_pair[0] else None
            high = 100.0 * (new_pair[1] - old_pair[1]) / old_pair[1] if old_pair[1] else None
            if low is not None:
                result.range_low_percents.append(low)
            if high is not None:
                result.range_high_percents.append(high)
            if new_pair != old_pair:
                result.changed = True
                result.changes.add("range")
            lines.append(f"    {label:<10} {attribute:<24} {range_text(old_pair, cap_scale):>13} "
                         f"{range_text(new_pair, cap_scale):>13} {format_percent(low).strip():>8}/"
                         f"{format_percent(high).strip():<8}")
            label = ""

    # Timing arcs
    for name in shared:
        old_pin = old_cell.pins[name]
        new_pin = new_cell.pins[name]
        for key in sorted(set(old_pin.arcs) ^ set(new_pin.arcs)):
            arc = old_pin.arcs.get(key) or new_pin.arcs.get(key)
            side = "old" if key in old_pin.arcs else "new"
            result.notes.append(f"arc {arc.label(name)} is only in the {side} revision")
            result.changed = result.shape = True
        for key, old_arc in old_pin.arcs.items():
            if key not in new_pin.arcs:
                continue
            compare_arc(name, old_arc, new_pin.arcs[key], result, options, time_scale, cap_scale, old_library.path)

    if result.notes:
        lines.append("  Differences in shape or content")
        lines += [f"    {note}" for note in result.notes]
    if not result.changed:
        lines.append("  No difference in the compared values")
    return result


def compare_arc(pin, old_arc, new_arc, result, options, time_scale, cap_scale, path):
    lines = result.lines
    label = old_arc.label(pin)
    for kind in sorted(set(old_arc.tables) ^ set(new_arc.tables)):
        side = "old" if kind in old_arc.tables else "new"
        result.notes.append(f"{label}: table {kind} is only in the {side} revision")
        result.changed = result.shape = True
    for kind in sorted(set(old_arc.unhandled) | set(new_arc.unhandled)):
        result.notes.append(f"{label}: {kind} is not compared")
        result.skipped.append(kind)
    kinds = [kind for kind in TIMING_TABLES if kind in old_arc.tables and kind in new_arc.tables]
    if not kinds:
        return
    lines.append(f"  Arc {label}")
    header = None
    for kind in kinds:
        old_table = old_arc.tables[kind]
        new_table = new_arc.tables[kind]
        family = table_family(kind)
        points = options.constraint_points if family == "constraint" else options.delay_points
        outcome = compare_table(old_table, new_table, points, time_scale, f"{path}:{old_table.line}")
        if outcome.changed:
            result.changed = True
            result.changes.add({"delay": "delay", "transition": "slew", "constraint": "constr"}[family])
        for note in outcome.notes:
            result.notes.append(f"{label}: {kind}: {note}")
            result.shape = True
        if not outcome.compared:
            continue
        result.kinds[family] += outcome.percents
        result.kind_differences[family] += outcome.differences
        descriptions = [describe_point(old_table.variables, point[0], time_scale, cap_scale)
                        for point in outcome.points]
        if descriptions != header:
            header = descriptions
            for position, description in enumerate(descriptions, 1):
                lines.append(f"    P{position}: {description}")
            columns = "".join(f" {'P' + str(n) + ' old':>9} {'new':>9} {'chg':>8}" for n in range(1, len(descriptions) + 1))
            lines.append(f"    {'table (ps)':<16}{columns} {'mean':>8} {'max':>8} {'max ps':>8} {'points':>7}")
        cells = ""
        for _, old_value, new_value, change in outcome.points:
            if family == "constraint":
                shown = f"{new_value - old_value:+6.1f}ps"
            else:
                shown = format_percent(change)
            cells += f" {old_value:9.1f} {new_value:9.1f} {shown:>8}"
        widest = max(outcome.differences, key=abs)
        counted = f"{len(outcome.percents)}/{outcome.compared}" if len(outcome.percents) != outcome.compared \
            else str(outcome.compared)
        lines.append(f"    {kind:<16}{cells} {format_percent(mean(outcome.percents))} "
                     f"{format_percent(largest(outcome.percents))} "
                     f"{widest:+8.1f} {counted:>7}")


# Library summary
def mean(values):
    return sum(values) / len(values) if values else None


def summary(results, old_library, new_library):
    lines = ["", f"Summary over all cells ({len(old_library.cells)} in old, {len(new_library.cells)} in new)"]
    for name in sorted(set(old_library.cells) ^ set(new_library.cells)):
        side = "old" if name in old_library.cells else "new"
        lines.append(f"  cell {name} is only in the {side} revision")
    lines.append("  changed: the parts that differ (cap = capacitance attributes, range = capacitance ranges, "
                 "delay = cell_rise/fall, slew = transitions, constr = constraints)")
    lines.append("  cap: mean change of the capacitance attribute of the input pins")
    lines.append("  range lo/hi: mean change of the lower and upper ends of the rise and fall capacitance ranges")
    lines.append("  delay, slew: mean and largest change over every compared table point, "
                 f"points under {PERCENT_FLOOR_PS:g} ps left out; max ps is the largest change in ps")
    lines.append("  constr: largest change of a setup, hold, recovery, removal or pulse width table point in ps")
    lines.append(f"  {'cell':<22} {'changed':<28} {'cap':>8} {'range lo':>8} {'range hi':>8} "
                 f"{'delay':>8} {'max':>8} {'max ps':>7} {'slew':>8} {'max':>8} {'constr':>7}")
    totals = {"cap": [], "low": [], "high": [], "delay": [], "transition": [], "delay ps": [], "constraint ps": []}
    changed = []
    unchanged = []
    for result in results:
        state = " ".join(part for part in ("cap", "range", "delay", "slew", "constr") if part in result.changes)
        if result.shape:
            state = "shape " + state
        (changed if result.changed else unchanged).append(result.name)
        totals["cap"] += result.cap_percents
        totals["low"] += result.range_low_percents
        totals["high"] += result.range_high_percents
        totals["delay"] += result.kinds["delay"]
        totals["transition"] += result.kinds["transition"]
        totals["delay ps"] += result.kind_differences["delay"]
        totals["constraint ps"] += result.kind_differences["constraint"]
        lines.append(
            f"  {result.name:<22} {state or '-':<28} {blank(mean(result.cap_percents))} "
            f"{blank(mean(result.range_low_percents))} {blank(mean(result.range_high_percents))} "
            f"{blank(mean(result.kinds['delay']))} {blank(largest(result.kinds['delay']))} "
            f"{blank_ps(largest(result.kind_differences['delay']))} "
            f"{blank(mean(result.kinds['transition']))} {blank(largest(result.kinds['transition']))} "
            f"{blank_ps(largest(result.kind_differences['constraint']))}")
    lines.append(
        f"  {'all cells':<22} {'':<28} {blank(mean(totals['cap']))} {blank(mean(totals['low']))} "
        f"{blank(mean(totals['high']))} {blank(mean(totals['delay']))} {blank(largest(totals['delay']))} "
        f"{blank_ps(largest(totals['delay ps']))} "
        f"{blank(mean(totals['transition']))} {blank(largest(totals['transition']))} "
        f"{blank_ps(largest(totals['constraint ps']))}")
    lines.append(f"  {len(changed)} of {len(results)} shared cells differ in the compared values, "
                 f"{len(unchanged)} do not" + (f": {', '.join(unchanged)}" if unchanged else ""))
    for part, title in (("cap", "capacitance attributes"), ("range", "capacitance ranges"),
                        ("delay", "delay tables"), ("slew", "transition tables"), ("constr", "constraint tables")):
        names = [result.name for result in results if part in result.changes]
        lines.append(f"  cells whose {title} differ ({len(names)}): {', '.join(names) if names else 'none'}")
    shapes = [result.name for result in results if result.shape]
    lines.append(f"  cells that differ in shape: {', '.join(shapes) if shapes else 'none'}")
    skipped = sorted({kind for result in results for kind in result.skipped})
    lines.append(f"  timing groups not compared: {', '.join(skipped) if skipped else 'none'}")
    return lines


def blank_ps(value):
    return f"{'':>7}" if value is None else f"{value:+7.1f}"


def largest(values):
    return max(values, key=abs) if values else None


def blank(value):
    return f"{'':>8}" if value is None else f"{value:+7.2f}%"


def parse_points(texts, names, scales):
    points = []
    for text in texts:
        parts = text.split(",")
        if len(parts) != len(names):
            raise LibertyError(f"point '{text}' needs {len(names)} values separated by a comma")
        try:
            points.append({name: float(part) * scale for name, part, scale in zip(names, parts, scales)})
        except ValueError:
            raise LibertyError(f"point '{text}' is not numeric") from None
    return points


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty files of one corner cell by cell")
    parser.add_argument("old", help="Liberty file of the older revision")
    parser.add_argument("new", help="Liberty file of the newer revision")
    parser.add_argument("cells", nargs="*", help="cells to tabulate")
    parser.add_argument("--all", action="store_true", help="tabulate every cell")
    parser.add_argument("--point", action="append", metavar="SLEW_NS,LOAD_FF",
                        help="named point of the delay and transition tables (repeatable)")
    parser.add_argument("--constraint-point", action="append", metavar="DATA_NS,CLOCK_NS",
                        help="named point of the constraint tables (repeatable)")
    parser.add_argument("--out", help="write the report to this file as well")
    options = parser.parse_intermixed_args()
    if not options.cells and not options.all:
        parser.error("name cells or give --all")

    try:
        old_library = read_library(options.old)
        new_library = read_library(options.new)
        for attribute in ("time_scale", "cap_scale"):
            if getattr(old_library, attribute) != getattr(new_library, attribute):
                raise LibertyError("the two files use different units")

        # Named points in library units
        time_unit = old_library.time_scale / 1000.0
        cap_unit = old_library.cap_scale
        options.delay_points = parse_points(options.point or ["0.1,10", "0.2,40", "0.8,120"],
                                            ("slew", "load"), (1.0 / time_unit, 1.0 / cap_unit))
        options.constraint_points = parse_points(options.constraint_point or ["0.1,0.1", "0.5,0.1", "0.5,0.5"],
                                                 ("data", "clock"), (1.0 / time_unit, 1.0 / time_unit))

        names = sorted(set(old_library.cells) | set(new_library.cells)) if options.all else options.cells
        missing = [name for name in names if name not in old_library.cells and name not in new_library.cells]
        lines = [f"Old: {old_library.path} (revision {old_library.revision})",
                 f"New: {new_library.path} (revision {new_library.revision})",
                 "Times in ps, capacitances in fF, changes relative to the old revision.",
                 f"Percent changes leave out points whose old value is under {PERCENT_FLOOR_PS:g} ps "
                 "(shown as n/a); constraint tables show the change at named points in ps.",
                 "Named points are the shared index values nearest to the requested ones.",
                 "OpenSTA takes the lower end of a capacitance range for min analysis and the upper end for max "
                 "analysis, in place of rise_capacitance and fall_capacitance.", ""]

        results = []
        for name in sorted(set(old_library.cells) & set(new_library.cells)):
            results.append(compare_cell(old_library.cells[name], new_library.cells[name],
                                        old_library, new_library, options))
        by_name = {result.name: result for result in results}
        for name in names:
            print(f"liberty_compare: cell {name}", file=sys.stderr)
            if name in by_name:
                lines += by_name[name].lines + [""]
            elif name not in missing:
                side = "old" if name in old_library.cells else "new"
                lines += [f"Cell {name} is only in the {side} revision", ""]
        lines += summary(results, old_library, new_library)
        for name in missing:
            lines.append(f"ERROR: cell {name} is in neither file")
    except (OSError, LibertyError) as error:
        print(f"liberty_compare: error: {error}", file=sys.stderr)
        return 2

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
        print(f"liberty_compare: report in {options.out}", file=sys.stderr)
    if missing:
        print(f"liberty_compare: error: {len(missing)} named cells are in neither file", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
