#!/usr/bin/env python3
# Reset-safe memory pins

import argparse
import collections
import os
import re
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402
import netlist  # noqa: E402

NAME = "check-memory-resets"


class CheckError(Exception):
    pass


def progress(text):
    print(f"{NAME}: {text}", flush=True)


# Liberty expressions
# Inversion binds first, then XOR, then AND, then OR, as Liberty defines them.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def compile_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the expression '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0
    names = []

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced parentheses in '{text}'")
            result = f"({inner})"
        elif token == "!":
            result = f"(1 - {primary()})"
        elif token in ("0", "1"):
            result = token
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"values[{token!r}]"
        else:
            raise CheckError(f"cannot read the expression '{text}'")
        while peek() == "'":
            take()
            result = f"(1 - {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    body = disjunction()
    if index != len(tokens):
        raise CheckError(f"cannot read the expression '{text}'")
    return names, eval(f"lambda values: {body}")


class Function:
    def __init__(self, text):
        self.text = text
        self.names, evaluate = compile_expression(text)
        self.table = []
        for row in range(1 << len(self.names)):
            values = {name: (row >> bit) & 1 for bit, name in enumerate(self.names)}
            self.table.append(evaluate(values))
        self.cache = {}

    # Value and live inputs under known input values
    # Return the constant value or None, and the inputs whose change can still change the result.
    def under(self, known):
        key = tuple(known.get(name) for name in self.names)
        if key in self.cache:
            return self.cache[key]
        fixed_mask = 0
        fixed_bits = 0
        for bit, value in enumerate(key):
            if value is not None:
                fixed_mask |= 1 << bit
                fixed_bits |= value << bit
        rows = [row for row in range(len(self.table)) if row & fixed_mask == fixed_bits]
        outputs = {self.table[row] for row in rows}
        value = outputs.pop() if len(outputs) == 1 else None
        live = []
        for bit, name in enumerate(self.names):
            if key[bit] is None and any(self.table[row] != self.table[row ^ (1 << bit)] for row in rows):
                live.append(name)
        self.cache[key] = (value, live)
        return value, live


# Three-state outputs
# Treat every input of the data and the enable as live and the output as never constant, since a
# released output is left to whatever else drives the net.
class ThreeState:
    def __init__(self, text, enable):
        self.text = f"{text} (three-state {enable})"
        self.names = list(dict.fromkeys(compile_expression(text)[0] + compile_expression(enable)[0]))
        self.table = [None]

    def under(self, known):
        return None, [name for name in self.names if known.get(name) is None]


# Cell classes
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clocks = []
        self.asynchronous = []
        self.data = []
        self.enables = []
        self.tests = []
        self.problem = None


def bus_bits(library, bus):
    type_name = bus.attributes.get("bus_type")
    types = {group.args[0]: group for group in library.children("type") if group.args}
    if type_name not in types:
        raise CheckError(f"bus {bus.args[0]} has an unknown type {type_name}")
    first = int(types[type_name].attributes["bit_from"])
    last = int(types[type_name].attributes["bit_to"])
    step = -1 if first >= last else 1
    return [f"{bus.args[0]}[{bit}]" for bit in range(first, last + step, step)]


# Restore the semicolons that some vendor files leave off simple attributes
def repair(text):
    text = text.replace("\\\n", " ")
    simple = re.compile(r'^(\s*[A-Za-z_]\w*\s*:\s*(?:"[^"]*"|[^\s;{}"]+))\s*$', re.M)
    return simple.sub(r"\1 ;", text)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            try:
                library = liberty_models.parse(liberty_models.tokenize(repair(handle.read())))
            except (liberty_models.LibertyError, IndexError, ValueError) as error:
                raise CheckError(f"{path}: {error}")
        found = library.children("cell")
        if not found:
            raise CheckError(f"{path}: no cells")
        for group in found:
            name = group.args[0]
            if name not in cells:
                cells[name] = classify(library, group)
    return cells


PIN_GROUPS = {"timing", "internal_power", "rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
              "rise_transition", "fall_transition", "rise_power", "fall_power"}


def classify(library, group):
    cell = Cell(group.args[0])
    # Refuse pin groups found at cell level, the mark of a misread file
    for child in group.groups:
        if child.kind in PIN_GROUPS:
            cell.problem = f"group {child.kind} at cell level, the Liberty file may be misread"
            return cell
    pins = {}
    for pin in group.children("pin"):
        pins[pin.args[0]] = pin
    buses = {}
    for bus in group.children("bus"):
        buses[bus.args[0]] = bus
    directions = {}
    for name, pin in pins.items():
        directions[name] = pin.attributes.get("direction")
    for name, bus in buses.items():
        for bit in bus_bits(library, bus):
            directions[bit] = bus.attributes.get("direction")
    cell.inputs = [name for name, direction in directions.items() if direction == "input"]
    cell.outputs = [name for name, direction in directions.items() if direction == "output"]
    if any(direction == "inout" for direction in directions.values()):
        cell.problem = "inout pin"
        return cell
    flops = group.children("ff")
    latches = group.children("latch")
    gate_pins = [name for name, pin in pins.items() if pin.attributes.get("clock_gate_enable_pin") == "true"]

    # Integrated clock gates
    if "clock_gating_integrated_cell" in group.attributes or gate_pins:
        cell.kind = "gate"
        for name, pin in pins.items():
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                cell.clocks.append(name)
            elif pin.attributes.get("clock_gate_enable_pin") == "true":
                cell.enables.append(name)
            elif pin.attributes.get("clock_gate_test_pin") == "true":
                cell.tests.append(name)
        if len(cell.clocks) != 1 or not cell.enables or len(cell.outputs) != 1:
            cell.problem = "clock gate without one clock pin, an enable pin and one output"
        return cell

    # Flops and latches
    if flops or latches:
        cell.kind = "flop" if flops else "latch"
        for state in flops + latches:
            source = state.attributes.get("clocked_on") or state.attributes.get("enable")
            if source is None:
                cell.problem = "state group without clocked_on or enable"
                return cell
            for name in compile_expression(source)[0]:
                if name not in cell.clocks:
                    cell.clocks.append(name)
            data = state.attributes.get("next_state") or state.attributes.get("data_in")
            if data is None:
                cell.problem = "state group without next_state or data_in"
                return cell
            cell.data.append(Function(data))
            for kind in ("clear", "preset"):
                if kind in state.attributes:
                    cell.asynchronous.append((kind, Function(state.attributes[kind])))
        return cell

    # Macros
    if group.children("memory") or group.attributes.get("is_macro_cell") == "true":
        cell.kind = "macro"
        cell.clocks = [name for name, pin in pins.items() if pin.attributes.get("clock") == "true"]
        cell.clocks += [bit for name, bus in buses.items() if bus.attributes.get("clock") == "true"
                        for bit in bus_bits(library, bus)]
        return cell

    # Ties, logic and cells without outputs
    if not cell.outputs:
        cell.kind = "passive"
        return cell
    for name in cell.outputs:
        pin = pins.get(name)
        text = pin.attributes.get("function") if pin else None
        if text is None:
            cell.problem = f"output {name} has no function"
            return cell
        if "three_state" in pin.attributes:
            cell.functions[name] = ThreeState(text, pin.attributes["three_state"])
        else:
            cell.functions[name] = Function(text)
    if all(not function.names for function in cell.functions.values()):
        cell.kind = "tie"
    else:
        cell.kind = "logic"
    return cell


# Netlist with drivers and constants
class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.inputs = {}
        for port in module.ports:
            if module.directions.get(port) in ("input", "inout"):
                for bit in module.port_bits(port):
                    self.inputs[self.find(bit)] = bit
        self.instances = {}
        self.pins = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        unknown = collections.Counter()
        for instance in module.instances:
            cell = cells.get(instance.master)
            if cell is None:
                unknown[instance.master] += 1
                continue
            if cell.problem:
                raise CheckError(f"{instance.name}: cell {cell.name} cannot be classified ({cell.problem})")
            self.instances[instance.name] = instance
            self.pins[instance.name] = self.connect(instance, cell)
        if unknown:
            listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(8))
            raise CheckError(f"cell masters missing from the Liberty files: {listed}")

    def find(self, bit):
        parent = self.parent
        while parent.get(bit, bit) != bit:
            parent[bit] = parent.get(parent[bit], parent[bit])
            bit = parent[bit]
        return bit

    def connect(self, instance, cell):
        connected = {}
        known = set(cell.inputs) | set(cell.outputs)
        for pin, bits in instance.pins.items():
            if not bits:
                continue
            if len(bits) == 1 and pin in known:
                names = [pin]
            else:
                names = [name for name in cell.inputs + cell.outputs if name.startswith(pin + "[")]
                if not names:
                    raise CheckError(f"{instance.name}: cell {cell.name} has no pin {pin}")
                if len(names) != len(bits):
                    raise CheckError(f"{instance.name}: pin {pin} of {cell.name} takes {len(names)} bits, "
                                     f"{len(bits)} are connected")
            for name, bit in zip(names, bits):
                connected[name] = self.find(bit)
        for name in cell.outputs:
            net = connected.get(name)
            if net is None:
                continue
            if net in self.drivers or net in self.inputs:
                other = self.drivers.get(net, ("input port", None))[0]
                raise CheckError(f"net {net} has two drivers, {instance.name} and {other}")
            self.drivers[net] = (instance.name, name)
        if cell.kind == "logic":
            for name in cell.inputs:
                if name in connected:
                    self.sinks[connected[name]].append(instance.name)
        return connected

    def cell_of(self, name):
        return self.cells[self.instances[name].master]

    def net(self, instance, pin):
        return self.pins[instance].get(pin)

    # Case analysis
    # Ties, literal bits and the named constants are pushed forward through logic cells only.
    def propagate(self, forced):
        constants = {}
        for net in ("1'b0", "1'b1"):
            constants[net] = int(net[-1])
        for name, instance in self.instances.items():
            cell = self.cell_of(name)
            if cell.kind == "tie":
                for pin, function in cell.functions.items():
                    net = self.pins[name].get(pin)
                    if net is not None:
                        constants[net] = function.table[0]
        for name, value in forced.items():
            net = self.find(name)
            if net not in self.inputs and net not in self.drivers and name not in self.module.nets:
                raise CheckError(f"constant {name}: no such net in the netlist")
            constants[net] = value
        queue = collections.deque(constants)
        while queue:
            net = queue.popleft()
            for name in self.sinks.get(net, []):
                cell = self.cell_of(name)
                connected = self.pins[name]
                known = {pin: constants[connected[pin]] for pin in cell.inputs
                         if pin in connected and connected[pin] in constants}
                for pin, function in cell.functions.items():
                    output = connected.get(pin)
                    if output is None or output in constants:
                        continue
                    value, _ = function.under(known)
                    if value is not None:
                        constants[output] = value
                        queue.append(output)
        self.constants = constants
        return constants

    def known_inputs(self, name):
        cell = self.cell_of(name)
        connected = self.pins[name]
        return {pin: self.constants[connected[pin]] for pin in cell.inputs
                if pin in connected and connected[pin] in self.constants}


def display(name):
    return re.sub(r"\$_[A-Z0-9_]*$", "", name)


def is_buffer(cell):
    if cell.kind != "logic" or len(cell.functions) != 1:
        return False
    function = next(iter(cell.functions.values()))
    return len(function.names) == 1


# Fan-in walks
class Walker:
    def __init__(self, design):
        self.design = design
        self.fanin = {}
        self.roots = {}
        self.moving = {}
        self.busy = set()

    # Sources behind a net through logic cells
    # Each source comes with the logic cells between it and the net, nearest to the source first.
    def sources(self, start):
        if start in self.fanin:
            return self.fanin[start]
        design = self.design
        previous = {start: None}
        queue = collections.deque([start])
        found = []
        while queue:
            net = queue.popleft()
            if net in design.constants:
                continue
            if net in design.inputs:
                found.append(("input", design.inputs[net], net))
                continue
            if net not in design.drivers:
                if net.startswith("1'b"):
                    raise CheckError(f"constant {net} is neither 0 nor 1")
                raise CheckError(f"net {net} has no driver")
            name, pin = design.drivers[net]
            cell = design.cell_of(name)
            if cell.kind != "logic":
                found.append((cell.kind, name, net))
                continue
            _, live = cell.functions[pin].under(design.known_inputs(name))
            for input_pin in live:
                source = design.net(name, input_pin)
                if source is None:
                    raise CheckError(f"{name}: input {input_pin} is not connected")
                if source not in previous:
                    previous[source] = net
                    queue.append(source)
        result = []
        for kind, name, net in found:
            cells = []
            while net != start:
                net = previous[net]
                cells.append(design.drivers[net][0])
            result.append((kind, name, cells))
        self.fanin[start] = result
        return result

    # Clock root behind buffers, inverters and clock gates
    # Return the root (a port bit, a flop or a constant), the clock gates on the way and any
    # reason why the walk stopped short.
    def clock_root(self, start):
        design = self.design
        gates = []
        net = start
        for _ in range(10000):
            if net in self.roots:
                root, later, problem = self.roots[net]
                result = (root, gates + later, problem)
                break
            if net in design.constants:
                result = (f"constant {design.constants[net]}", gates, None)
                break
            if net in design.inputs:
                result = (design.inputs[net], gates, None)
                break
            if net not in design.drivers:
                result = (None, gates, f"net {net} has no driver")
                break
            name, pin = design.drivers[net]
            cell = design.cell_of(name)
            if cell.kind == "gate":
                gates.append(name)
                net = design.net(name, cell.clocks[0])
                continue
            if cell.kind == "logic":
                _, live = cell.functions[pin].under(design.known_inputs(name))
                if len(live) == 1:
                    net = design.net(name, live[0])
                    continue
                result = (None, gates, f"{cell.name} {name} with {len(live)} live inputs")
                break
            result = (display(name) if cell.kind == "flop" else None, gates,
                      None if cell.kind == "flop" else f"{cell.kind} output of {name}")
            break
        else:
            result = (None, gates, "clock path loops")
        self.roots[start] = result
        return result

    # Whether a flop's output can change other than at an edge of the given roots
    # A flop does so when it is clocked from another root or when its clear or preset can assert
    # between edges. A clear held active keeps the output constant. A flop met again on its own
    # clear path is taken to move, since such a loop can pulse without a clock edge.
    def moves(self, name, roots):
        key = (name, roots)
        if key in self.moving:
            return self.moving[key]
        if key in self.busy:
            return True, [("loop", "", "")]
        self.busy.add(key)
        design = self.design
        cell = design.cell_of(name)
        known = design.known_inputs(name)
        pins = []
        reasons = []
        for kind, function in cell.asynchronous:
            value, live = function.under(known)
            if value == 1:
                reasons.append(("held", kind, ""))
                self.busy.discard(key)
                self.moving[key] = (False, reasons)
                return self.moving[key]
            pins += [(kind, pin) for pin in live]
            if value == 0 and not live:
                reasons.append(("tied", kind, ",".join(function.names)))
        clock = design.net(name, cell.clocks[0]) if cell.clocks else None
        root, _, problem = self.clock_root(clock) if clock else (None, [], "no clock pin")
        if root not in roots and not (root or "").startswith("constant"):
            reasons.append(("clock", root or "unresolved", problem or ""))
        else:
            reasons.append(("root", root, ""))
        for kind, pin in pins:
            net = design.net(name, pin)
            if net is None:
                raise CheckError(f"{name}: {kind} pin {pin} is not connected")
            for source_kind, source, cells in self.sources(net):
                if source_kind == "input":
                    reasons.append(("async", pin, (source_kind, source, cells)))
                elif source_kind == "flop":
                    moving, _ = self.moves(source, roots)
                    reasons.append(("async" if moving else "steady", pin, (source_kind, source, cells)))
                elif source_kind == "macro":
                    reasons.append(("steady", pin, (source_kind, source, cells)))
                else:
                    reasons.append(("async", pin, (source_kind, source, cells)))
        self.busy.discard(key)
        moving = any(reason[0] in ("clock", "async") for reason in reasons)
        self.moving[key] = (moving, reasons)
        return self.moving[key]

    # Clear and preset pins of a flop or latch that can assert between edges of the roots
    def cleared(self, name, roots):
        moving, reasons = self.moves(name, roots)
        if not moving:
            return []
        return [reason for reason in reasons if reason[0] in ("async", "loop")]

    # Inputs that can still change a register's next state under the case analysis
    def data_pins(self, name):
        design = self.design
        known = design.known_inputs(name)
        live = []
        for function in design.cell_of(name).data:
            for pin in function.under(known)[1]:
                if pin not in live:
                    live.append(pin)
        return live

    # Chains from each asynchronous source to a flop
    def chains(self, name, roots, visited=()):
        verdict = self.moving.get((name, roots))
        if not verdict:
            return [[display(name)]]
        found = []
        for reason in verdict[1]:
            if reason[0] == "clock":
                found.append([f"{reason[1]} (clock)", display(name)])
            elif reason[0] == "async":
                pin = reason[1]
                kind, source, cells = reason[2]
                step = f"{display(name)} ({pin}{through(self.design, cells)})"
                if kind == "flop" and (source in visited or source == name):
                    found.append([f"{display(source)} (loop)", step])
                elif kind == "flop":
                    for chain in self.chains(source, roots, visited + (name,)):
                        found.append(chain + [step])
                else:
                    found.append([source if kind == "input" else f"{display(source)} ({kind})", step])
        return found


def through(design, cells):
    if not cells:
        return ""
    buffers = sum(1 for name in cells if is_buffer(design.cell_of(name)))
    others = [f"{design.instances[name].master} {display(name)}" for name in cells
              if not is_buffer(design.cell_of(name))]
    parts = others[:4] + ([f"{len(others) - 4} more"] if len(others) > 4 else [])
    if buffers:
        parts.append(f"{buffers} buffer{'s' if buffers > 1 else ''} or inverter{'s' if buffers > 1 else ''}")
    return ", through " + ", ".join(parts)


# Glob with * and ? only, since instance names hold brackets
def glob_pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def pin_groups(pins):
    groups = collections.OrderedDict()
    for pin in pins:
        groups.setdefault(pin.split("[")[0], []).append(pin)
    return groups


def group_label(base, pins):
    if len(pins) == 1:
        return pins[0]
    bits = [int(pin[len(base) + 1:-1]) for pin in pins]
    return f"{base}[{max(bits)}:{min(bits)}]"


def check(design, walker, memories, report):
    findings = collections.OrderedDict()
    reached = set()
    registers = set()
    pin_count = 0
    gate_seen = {}

    def record(source_kind, source, cells, target, roots):
        if source_kind == "flop":
            reached.add(source)
            moving, _ = walker.moves(source, roots)
            if moving:
                findings.setdefault(("flop", source, roots), []).append((target, cells))
                return True
            return False
        if source_kind == "macro":
            return False
        findings.setdefault((source_kind, source, roots), []).append((target, cells))
        return True

    for memory in memories:
        cell = design.cell_of(memory)
        connected = design.pins[memory]
        report.append(f"Memory {memory} ({cell.name})")

        # Trace the clock pins
        roots = []
        clock_gates = []
        for pin in cell.clocks:
            net = connected.get(pin)
            if net is None:
                raise CheckError(f"{memory}: clock pin {pin} is not connected")
            root, gates, problem = walker.clock_root(net)
            if problem:
                raise CheckError(f"{memory}: clock pin {pin} cannot be traced ({problem})")
            gate_text = ", ".join(display(gate) for gate in gates) or "no clock gate"
            report.append(f"  clock {pin}: from {root} through {gate_text}")
            progress(f"{display(memory)} {pin} clocked from {root} through {gate_text}")
            if not root.startswith("constant"):
                roots.append(root)
                clock_gates += gates
        roots = tuple(sorted(set(roots)))
        if not roots:
            raise CheckError(f"{memory}: no clock pin is driven")

        # Trace the signal pins
        signals = [pin for pin in cell.inputs if pin not in cell.clocks]
        for base, pins in pin_groups(signals).items():
            held = 0
            flops = set()
            bad = set()
            inputs = set()
            for pin in pins:
                net = connected.get(pin)
                if net is None:
                    raise CheckError(f"{memory}: input {pin} is not connected")
                pin_count += 1
                if net in design.constants:
                    held += 1
                    continue
                for source_kind, source, cells in walker.sources(net):
                    if source_kind == "flop":
                        flops.add(source)
                        registers.add((source, roots))
                    elif source_kind == "input":
                        inputs.add(source)
                    if record(source_kind, source, cells, f"{display(memory)}.{pin}", roots):
                        bad.add(source)
            verdict = "FAIL" if bad else "pass"
            line = (f"{display(memory)} {group_label(base, pins)}: {plural(len(pins), 'pin')}, {held} held constant, "
                    f"{plural(len(flops), 'flop')} and {plural(len(inputs), 'input')} reached, "
                    f"{len(bad)} moving between edges: {verdict}")
            progress(line)
            report.append("  " + line)

        # Trace the enables of the clock gates on the way
        for gate in clock_gates:
            if gate in gate_seen:
                gate_seen[gate].append(memory)
                continue
            gate_seen[gate] = [memory]
            gate_cell = design.cell_of(gate)
            flops = set()
            bad = set()
            held = []
            for pin in gate_cell.enables + gate_cell.tests:
                net = design.net(gate, pin)
                if net is None:
                    raise CheckError(f"{gate}: enable pin {pin} is not connected")
                if net in design.constants:
                    held.append(f"{pin}={design.constants[net]}")
                    continue
                for source_kind, source, cells in walker.sources(net):
                    if source_kind == "flop":
                        flops.add(source)
                        registers.add((source, roots))
                    if record(source_kind, source, cells, f"{display(gate)}.{pin}", roots):
                        bad.add(source)
            verdict = "FAIL" if bad else "pass"
            held_text = f", held {' '.join(held)}" if held else ""
            line = (f"clock gate {display(gate)} ({gate_cell.name}): enable {'/'.join(gate_cell.enables)}, "
                    f"test {'/'.join(gate_cell.tests) or 'none'}{held_text}, {plural(len(flops), 'flop')} reached, "
                    f"{len(bad)} moving between edges: {verdict}")
            progress(line)
            report.append("  " + line)
    return findings, reached, pin_count, gate_seen, registers


def describe_flops(design, walker, reached, report):
    for title, selected in (("Flops reached from the pins", True), ("Flops on clear and preset paths", False)):
        report.append("")
        report.append(title)
        keys = sorted((key for key in walker.moving if (key[0] in reached) == selected), key=lambda key: display(key[0]))
        if not keys:
            report.append("  none")
        for name, roots in keys:
            cell = design.cell_of(name)
            moving, reasons = walker.moving[(name, roots)]
            why = []
            for reason in reasons:
                if reason[0] == "root":
                    why.append(f"clocked from {reason[1]}")
                elif reason[0] == "held":
                    why.append(f"{reason[1]} held active")
                elif reason[0] == "tied":
                    why.append(f"{reason[1]} pin {reason[2]} held inactive")
                elif reason[0] == "clock":
                    why.append(f"clocked from {reason[1]}, not {' or '.join(roots)} {reason[2]}".strip())
                elif reason[0] == "async":
                    kind, source, _ = reason[2]
                    why.append(f"{reason[1]} reaches {display(source)} ({kind}), which moves between edges")
                elif reason[0] == "steady":
                    kind, source, _ = reason[2]
                    why.append(f"{reason[1]} reaches {display(source)} ({kind}), which changes at clock edges only")
            if not cell.asynchronous:
                why.append("no clear or preset")
            state = "MOVES between edges" if moving else "changes at clock edges only"
            report.append(f"  {display(name)} ({cell.name}): {state}; {'; '.join(why)}")


def register_group(name):
    return re.sub(r"\[\d+\]", "[*]", display(name))


# Data inputs of the registers at the pins
# Trace every input that can change a register's next state back to the register before it, and no
# further. A flop or latch there whose clear or preset can assert between edges can move the data
# input inside the setup window, so that the pins take a write in part.
def check_data(design, walker, registers, report):
    groups = collections.OrderedDict()
    paths = []
    behind = {}
    for name, roots in sorted(registers, key=lambda key: (register_group(key[0]), display(key[0]))):
        group = groups.setdefault(register_group(name), collections.defaultdict(set))
        group["registers"].add(name)
        for pin in walker.data_pins(name):
            group["pins"].add(pin)
            net = design.net(name, pin)
            if net is None:
                raise CheckError(f"{name}: input {pin} is not connected")
            for source_kind, source, cells in walker.sources(net):
                group[source_kind].add(source)
                if source_kind not in ("flop", "latch"):
                    continue
                behind.setdefault(source, roots)
                cleared = walker.cleared(source, roots)
                if cleared:
                    group["bad"].add(source)
                    group["exposed"].add(name)
                    paths.append((name, pin, source, roots, cleared, cells))
                elif any(reason[0] == "clock" for reason in walker.moving[(source, roots)][1]):
                    group["other clock"].add(source)

    report.append("")
    report.append("Data inputs of the registers at the pins")
    if not groups:
        report.append("  none")
    for label, group in groups.items():
        reached = [plural(len(group["flop"]), "flop")]
        for kind, word, many in (("latch", "latch", "latches"), ("gate", "clock gate output", None)):
            if group[kind]:
                reached.append(plural(len(group[kind]), word, many))
        reached += [plural(len(group["input"]), "input"), plural(len(group["macro"]), "memory", "memories")]
        other = f", {len(group['other clock'])} clocked from another root" if group["other clock"] else ""
        verdict = "FAIL" if group["bad"] else "pass"
        pins = "/".join(sorted(group["pins"])) or "none"
        line = (f"{label}: {plural(len(group['registers']), 'register')}, inputs {pins}, "
                f"{', '.join(reached[:-1])} and {reached[-1]} reached{other}, {len(group['bad'])} cleared between edges, "
                f"{plural(len(group['exposed']), 'register')} exposed: {verdict}")
        progress(line)
        report.append("  " + line)

    # List what sits behind the data inputs, so that a pass can be read
    states = collections.OrderedDict()
    for source in sorted(behind, key=lambda source: (register_group(source), display(source))):
        state = clear_state(walker, source, behind[source])
        states.setdefault(register_group(source), collections.Counter())[state] += 1
    report.append("")
    report.append("Flops and latches behind the data inputs, by group")
    if not states:
        report.append("  none")
    for label, counts in states.items():
        report.append(f"  {label}: {plural(sum(counts.values()), 'register')}, "
                      + ", ".join(f"{count} {state}" for state, count in counts.items()))
    return paths


def clear_state(walker, name, roots):
    cell = walker.design.cell_of(name)
    _, reasons = walker.moves(name, roots)
    kinds = {reason[0] for reason in reasons}
    if not cell.asynchronous:
        state = "without clear or preset"
    elif "held" in kinds:
        state = "held by their clear or preset"
    elif kinds & {"async", "loop"}:
        state = "cleared between edges"
    elif "steady" in kinds:
        state = "cleared at clock edges only"
    else:
        state = f"with the {' and '.join(kind for kind, _ in cell.asynchronous)} held inactive"
    return state + (", clocked from another root" if "clock" in kinds else "")


def clear_pins(design, source, cleared):
    return [f"{reason[1]} on {design.net(source, reason[1])}" for reason in cleared if reason[0] == "async"]


def bounded(items, limit, noun):
    items = sorted(items)
    rest = f" and {plural(len(items) - limit, 'more ' + noun)}" if len(items) > limit else ""
    return ", ".join(items[:limit]) + rest


EXAMPLES = 20
GROUPS = 40


# Summaries by register group and by cleared group, then a few paths
def report_data_paths(design, walker, paths, report):
    def section(title, lines):
        report.append("")
        report.append(title)
        progress(title)
        for line in lines or ["none"]:
            progress("  " + line)
            report.append("  " + line)

    targets = collections.OrderedDict()
    origins = collections.OrderedDict()
    for path in sorted(paths, key=lambda path: (register_group(path[0]), register_group(path[2]), display(path[0]))):
        register, pin, source, roots, cleared, cells = path
        target = targets.setdefault(register_group(register), collections.defaultdict(set))
        target["registers"].add(register)
        target["pins"].add(pin)
        target.setdefault("paths", []).append(path)
        target.setdefault("origins", collections.OrderedDict()).setdefault(register_group(source), []).append(path)
        origin = origins.setdefault(register_group(source), collections.defaultdict(set))
        origin["sources"].add(source)
        origin["registers"].add(register)
        origin["clears"].update(clear_pins(design, source, cleared) or ["a loop"])
        origin.setdefault("first", path)

    # Register groups and the cleared groups behind them
    lines = []
    for label, target in targets.items():
        lines.append(f"{label}.{'/'.join(sorted(target['pins']))}: {plural(len(target['registers']), 'register')}, "
                     f"{plural(len(target['paths']), 'path')} from {plural(len(target['origins']), 'cleared group')}")
        listed = list(target["origins"].items())
        for origin, found in listed[:GROUPS]:
            lines.append(f"  from {origin}: {plural(len({path[2] for path in found}), 'flop')}, "
                         f"{plural(len(found), 'path')}")
        if len(listed) > GROUPS:
            rest = [path for _, found in listed[GROUPS:] for path in found]
            lines.append(f"  and {len(listed) - GROUPS} more groups: "
                         f"{plural(len({path[2] for path in rest}), 'flop')}, {plural(len(rest), 'path')}")
    section("Flops cleared between edges behind the data inputs, by register group at the pins", lines)

    # Cleared groups with a chain to their clear
    lines = []
    for index, (label, origin) in enumerate(sorted(origins.items())):
        if index == GROUPS:
            lines.append(f"and {len(origins) - GROUPS} more cleared groups")
            break
        lines.append(f"{label} ({plural(len(origin['sources']), 'flop')}, {bounded(origin['clears'], 2, 'clear net')}) "
                     f"reaches {plural(len(origin['registers']), 'register')} at the pins")
        _, _, source, roots, _, _ = origin["first"]
        lines += ["  chain: " + " -> ".join(chain) for chain in walker.chains(source, roots)[:2]]
    section("Flops cleared between edges behind the data inputs, by cleared group", lines)

    # Take a new cleared group from each register group in turn
    queues = [[found[0] for found in target["origins"].values()] for target in targets.values()]
    chosen = []
    while len(chosen) < EXAMPLES and any(queues):
        for queue in queues:
            if queue and len(chosen) < EXAMPLES:
                chosen.append(queue.pop(0))
    lines = []
    for register, pin, source, roots, cleared, cells in chosen:
        clears = ", ".join(clear_pins(design, source, cleared)) or "cleared in a loop"
        lines.append(f"example: {display(register)}.{pin} from {display(source)} ({design.cell_of(source).name}, "
                     f"{clears}){through(design, cells)}")
    section(f"Paths from flops cleared between edges to the data inputs, {len(chosen)} of {len(paths)}", lines)


def plural(count, word, many=None):
    return f"{count} {word if count == 1 else many or word + 's'}"


def main():
    parser = argparse.ArgumentParser(
        description="Check that no flop whose clear or preset can assert between clock edges reaches the "
                    "pins or the clock gate of a memory whose contents outlive a reset")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--memory", action="append", required=True,
                        help="instance name pattern with * and ?, brackets match themselves; repeatable")
    parser.add_argument("--constant", action="append", default=[], metavar="NET=VALUE",
                        help="case analysis, repeatable")
    parser.add_argument("--top", default=None)
    parser.add_argument("--report", default=None)
    arguments = parser.parse_args()
    started = time.time()
    report = []
    try:
        for path in [arguments.netlist] + arguments.liberty:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        forced = {}
        for item in arguments.constant:
            match = re.fullmatch(r"([^=\s]+)=([01])", item)
            if not match:
                raise CheckError(f"constant '{item}' is not NET=0 or NET=1")
            forced[match.group(1)] = int(match.group(2))

        # Read the cells and the netlist
        progress(f"reading {len(arguments.liberty)} Liberty files")
        cells = read_liberty(arguments.liberty)
        progress(f"reading {arguments.netlist}")
        try:
            module = netlist.read(arguments.netlist, arguments.top)
        except netlist.NetlistError as error:
            raise CheckError(str(error))
        design = Design(module, cells)
        kinds = collections.Counter(design.cell_of(name).kind for name in design.instances)
        progress(f"{len(design.instances)} cells: " + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common()))

        # Apply the case analysis
        constants = design.propagate(forced)
        progress(f"{len(constants)} nets constant under " + (" ".join(arguments.constant) or "no case analysis"))

        # Select the memories
        memories = []
        for text in arguments.memory:
            pattern = glob_pattern(text)
            matched = [name for name in design.instances
                       if pattern.match(name) and design.cell_of(name).kind == "macro"]
            if not matched:
                raise CheckError(f"no memory matches {text}")
            memories += [name for name in sorted(matched) if name not in memories]
        progress(f"{plural(len(memories), 'memory', 'memories')} match {' '.join(arguments.memory)}")

        report += [f"Netlist {arguments.netlist}",
                   f"Liberty {' '.join(arguments.liberty)}",
                   f"Case analysis: {' '.join(arguments.constant) or 'none'}",
                   "Clock gate test pins (SCE) that the case analysis holds constant are out of scope. A test pin",
                   "that is not held is traced like the enable. The data inputs of the registers at the pins",
                   "are traced under the same case analysis, so a scan input whose enable is held is not traced.",
                   ""]

        # Trace pins, clocks and gates
        walker = Walker(design)
        findings, reached, pin_count, gates, registers = check(design, walker, memories, report)
        describe_flops(design, walker, reached, report)

        # Trace the data inputs of the registers at the pins
        paths = check_data(design, walker, registers, report)

        # List the offenders
        offenders = []
        for (kind, source, roots), targets in sorted(findings.items(), key=lambda item: display(item[0][1])):
            pins = sorted({target for target, _ in targets})
            if kind == "flop":
                lines = [f"{display(source)} reaches {plural(len(pins), 'pin')}: {', '.join(pins[:6])}"
                         + (f" and {len(pins) - 6} more" if len(pins) > 6 else "")]
                lines += ["  chain: " + " -> ".join(chain) for chain in walker.chains(source, roots)]
            else:
                lines = [f"{kind} {display(source)} reaches {plural(len(pins), 'pin')}: {', '.join(pins[:6])}"
                         + (f" and {len(pins) - 6} more" if len(pins) > 6 else "")]
            offenders.append(lines)
        report.append("")
        report.append("Sources that move memory pins or clock gate enables between clock edges")
        if not offenders:
            report.append("  none")
        for lines in offenders:
            for line in lines:
                progress(line)
                report.append("  " + line)
        report_data_paths(design, walker, paths, report)

        seconds = time.time() - started
        counts = (f"{plural(pin_count, 'pin')} of {plural(len(memories), 'memory', 'memories')}, "
                  f"{plural(len(gates), 'clock gate')}, {plural(len(reached), 'flop')} reached, "
                  f"{plural(len({name for name, _ in registers}), 'register')} at the pins traced back one register")
        problems = []
        if offenders:
            problems.append(f"{plural(len(offenders), 'source')} can move memory pins between clock edges")
        if paths:
            sources = len({path[2] for path in paths})
            problems.append(f"{plural(sources, 'flop')} cleared between edges {'reaches' if sources == 1 else 'reach'} "
                            f"the data inputs of {plural(len({path[0] for path in paths}), 'register')} at the pins "
                            f"in {plural(len(paths), 'path')}")
        if problems:
            verdict = f"{NAME}: FAIL ({'; '.join(problems)}; {counts}; {seconds:.1f} s)"
            status = 1
        else:
            verdict = f"{NAME}: PASS ({counts}; {seconds:.1f} s)"
            status = 0
    except (CheckError, OSError, RecursionError) as error:
        verdict = f"{NAME}: ERROR, not checked ({error})"
        status = 2
    # Report a crash as not checked, so that it never passes for a finding
    except Exception as error:
        traceback.print_exc()
        verdict = f"{NAME}: ERROR, not checked ({type(error).__name__}: {error})"
        status = 2
    report += ["", verdict]
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print(verdict, flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
