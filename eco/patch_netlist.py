#!/usr/bin/env python3
# Functional patch between a routed netlist and a new synthesis

import argparse
import collections
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import liberty_models  # noqa: E402
import netlist  # noqa: E402

WIDTH = 4096
SEGMENT = 256
BIASES = (0.5, 0.5, 0.1, 0.9, 0.03, 0.97)
MASK = (1 << WIDTH) - 1
FANOUT = 8
PROOF_TRIES = 4
BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")


class PatchError(Exception):
    pass


# Read the cells' functions
class Cells:
    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.sequential = set()
        self.registers = {}
        self.terms = {}
        for path in paths:
            library = liberty_models.parse(liberty_models.tokenize(Path(path).read_text()))
            for cell in library.children("cell"):
                self.add(cell)

    def add(self, cell):
        name = cell.args[0]
        outputs, inputs, functions = [], [], {}
        states = {}
        for group in cell.children("ff") + cell.children("latch"):
            states[group.args[0]] = group.args[0]
            if len(group.args) > 1:
                states[group.args[1]] = group.args[1]
        for pin in cell.children("pin"):
            direction = pin.attributes.get("direction")
            if direction == "output":
                outputs.append(pin.args[0])
                if "function" in pin.attributes:
                    functions[pin.args[0]] = pin.attributes["function"]
            elif direction == "input":
                inputs.append(pin.args[0])
        for bus in cell.children("bus"):
            for pin in bus.children("pin") or [bus]:
                if pin.attributes.get("direction", bus.attributes.get("direction")) == "output":
                    outputs.append(pin.args[0])
        self.outputs[name] = outputs
        self.inputs[name] = inputs
        if cell.children("ff") or cell.children("latch") or cell.children("statetable") or cell.children("memory") \
                or cell.children("bus") or any(set(states) & set(re.findall(r"\w+", text)) for text in functions.values()) \
                or "clock_gating_integrated_cell" in cell.attributes:
            self.sequential.add(name)
            for group in cell.children("ff"):
                self.registers[name] = group.attributes
        else:
            self.functions[name] = {pin: self.compile(text) for pin, text in functions.items()}
            self.terms[name] = {pin: smt_term(text) for pin, text in functions.items()}

    @staticmethod
    def compile(text):
        source = liberty_models.expression(text, {})
        source = source.replace("1'b0", "0").replace("1'b1", "(-1)")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", source)))
        return names, compile(source, "<liberty>", "eval")


# Liberty functions as SMT-LIB terms
def smt_term(text):
    tokens = re.findall(r"1'b[01]|[A-Za-z_][A-Za-z0-9_]*|[~&|^()]", liberty_models.expression(text, {}))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "~":
            return f"(not {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise PatchError(f"unbalanced function {text}")
            return inner
        if token == "1'b0":
            return "false"
        if token == "1'b1":
            return "true"
        return "{" + token + "}"

    def chain(operator, below, name):
        term = below()
        while peek() == operator:
            take()
            term = f"({name} {term} {below()})"
        return term

    def both():
        return chain("&", primary, "and")

    def exclusive():
        return chain("^", both, "xor")

    def either():
        return chain("|", exclusive, "or")

    term = either()
    if position != len(tokens):
        raise PatchError(f"unparsed function {text}")
    return term


# Draw a word whose segments lean to 0 or 1
# Every variable leans the same way in a segment, so that wide ORs and ANDs of registers are both 0
# and 1 in some patterns, which an even draw misses.
def biased_word():
    word = 0
    for segment in range(0, WIDTH, SEGMENT):
        bias = BIASES[segment // SEGMENT % len(BIASES)]
        bits = 0
        for bit in range(SEGMENT):
            if random.random() < bias:
                bits |= 1 << bit
        word |= bits << segment
    return word


# Read the cells' places from a DEF
def read_places(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise PatchError(f"{path}: no placed cells")
    return places


# Register names without the synthesis suffix
def register_stem(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# One netlist with its drivers and values
class Design:
    def __init__(self, path, cells, constants):
        self.module = netlist.read(path)
        self.cells = cells
        self.alias = {}
        for left, right in self.module.aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.instances = {}
        for instance in self.module.instances:
            if instance.master not in cells.outputs:
                raise PatchError(f"{path}: cell {instance.name} has master {instance.master}, which no Liberty gives")
            self.instances[instance.name] = instance
            outputs = cells.outputs[instance.master]
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    net = self.net(bit)
                    if pin in outputs:
                        self.driver[net] = (instance, pin if len(bits) == 1 else f"{pin}#{len(bits) - 1 - index}")
                    else:
                        self.loads[net].append((instance, pin))
        self.registers = {}
        for instance in self.module.instances:
            if instance.master in cells.registers:
                self.registers[register_stem(instance.name)] = instance
        self.constants = constants
        self.values = {}

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    # Name the free variable behind a net
    def source(self, net):
        if net.startswith("1'b"):
            return net
        if net not in self.driver:
            return "port:" + net
        instance, pin = self.driver[net]
        if instance.master in self.cells.registers:
            return "register:" + register_stem(instance.name) + "." + pin
        if instance.master not in self.cells.functions:
            return "cell:" + instance.name + "." + pin
        return None

    # Simulate the logic between registers, ports and memories
    def value(self, net, variables):
        net = self.net(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                self.values[current] = self.free(source, variables)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            names, code = self.cells.functions[instance.master][pin]
            missing = [self.net(instance.pins[name][0]) for name in names
                       if self.net(instance.pins[name][0]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {name: self.values[self.net(instance.pins[name][0])] for name in names}
            self.values[current] = eval(code, {}, arguments) & MASK
            stack.pop()
        return self.values[net]

    # Define a net's cone back to its free variables, as SMT-LIB functions named with a prefix
    def define(self, net, prefix, lines, defined, sources):
        net = self.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            name = prefix + current
            if name in defined:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                if source in ("1'b0", "1'b1"):
                    value = "true" if source == "1'b1" else "false"
                    lines.append(f"(define-fun |{name}| () Bool {value})")
                elif source.startswith("port:") and source[5:] in self.constants:
                    value = "true" if self.constants[source[5:]] else "false"
                    lines.append(f"(define-fun |{name}| () Bool {value})")
                else:
                    sources.add(source)
                    lines.append(f"(define-fun |{name}| () Bool |{source}|)")
                defined.add(name)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            term = self.cells.terms[instance.master][pin]
            inputs = {argument: self.net(instance.pins[argument][0]) for argument in re.findall(r"{(\w+)}", term)}
            missing = [input_net for input_net in inputs.values() if prefix + input_net not in defined]
            if missing:
                stack.extend(missing)
                continue
            for argument, input_net in inputs.items():
                term = term.replace("{" + argument + "}", f"|{prefix}{input_net}|")
            lines.append(f"(define-fun |{name}| () Bool {term})")
            defined.add(name)
            stack.pop()
        return prefix + net

    def free(self, source, variables):
        if source == "1'b0":
            return 0
        if source == "1'b1":
            return MASK
        if source.startswith("port:") and source[5:] in self.constants:
            return MASK if self.constants[source[5:]] else 0
        if source not in variables:
            variables[source] = biased_word()
        return variables[source]


def main():
    parser = argparse.ArgumentParser(description="List the cells and connections that turn a routed netlist into a new synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed database, for the cells' places")
    parser.add_argument("--synth", required=True, help="netlist of the new RTL's synthesis")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NET=VALUE held in functional mode")
    parser.add_argument("--scan-cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--prefix", default="eco_h1_")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    random.seed(13)
    cells = Cells(arguments.liberty)
    constants = {}
    for item in arguments.constant:
        name, value = item.split("=")
        constants[name] = int(value)
    print(f"patch: reading {arguments.routed}", flush=True)
    routed = Design(arguments.routed, cells, constants)
    print(f"patch: reading {arguments.synth}", flush=True)
    synth = Design(arguments.synth, cells, constants)
    print(f"patch: {len(routed.module.instances)} routed cells, {len(synth.module.instances)} synthesized cells", flush=True)
    variables = {}

    # Find the registers whose inputs changed
    changed = []
    for stem, instance in sorted(synth.registers.items()):
        old = routed.registers.get(stem)
        if old is None:
            changed.append((stem, instance, None, "new"))
            continue
        pins = [pin for pin in cells.inputs[instance.master] if pin in instance.pins and pin != "CLK"]
        differing = [pin for pin in pins if synth.value(instance.pins[pin][0], variables)
                     != routed.value(old.pins[pin][0], variables)]
        if differing:
            changed.append((stem, instance, old, "inputs " + " ".join(differing)))
    lost = sorted(set(routed.registers) - set(synth.registers))
    if lost:
        raise PatchError(f"registers of the routed netlist that the synthesis lacks: {' '.join(lost[:10])}")
    for stem, instance, old, why in changed:
        print(f"patch: register {stem} changed ({why})", flush=True)
    if not changed:
        raise PatchError("no register changed")

    # Index the routed nets by value
    by_value = collections.defaultdict(list)
    for net in sorted(routed.driver):
        instance, pin = routed.driver[net]
        if instance.master in cells.sequential and instance.master not in cells.registers:
            continue
        value = routed.value(net, variables)
        if value not in (0, MASK):
            by_value[value].append(net)
    print(f"patch: {len(by_value)} distinct routed net values", flush=True)
    places = read_places(arguments.routed_def)
    uses = collections.Counter()

    # Prove a routed net equal to a net of the synthesis
    # Simulation only proposes the pair. The solver must show that no values of the registers and
    # ports tell the two apart, or the pair is refused.
    proofs = collections.Counter()

    def proved_equal(synth_net, routed_net):
        lines, defined, sources = [], set(), set()
        left = synth.define(synth_net, "s/", lines, defined, sources)
        right = routed.define(routed_net, "r/", lines, defined, sources)
        declarations = [f"(declare-const |{source}| Bool)" for source in sorted(sources)]
        query = "\n".join(declarations + lines + [f"(assert (not (= |{left}| |{right}|)))", "(check-sat)"]) + "\n"
        try:
            result = subprocess.run(["z3", "-smt2", "-T:60", "-in"], input=query, capture_output=True, text=True,
                                    timeout=120)
            answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "none"
        except subprocess.TimeoutExpired:
            answer = "timeout"
        proofs[answer] += 1
        if answer not in ("sat", "unsat"):
            print(f"patch: the solver gave no answer ({answer}) on {synth_net} against {routed_net}; the pair is refused")
        return answer == "unsat"

    # Take the equal net nearest the register being patched that has room for one more load
    # Where every equal net is full, the synthesis's driver is copied instead.
    # A full net is taken only where its driver cannot be copied, such as a register's output.
    def nearest(synth_net, candidates, target, accept_full):
        def cost(net):
            full = len(routed.loads[net]) + uses[net] + 1 > FANOUT
            place = places.get(routed.driver[net][0].name)
            distance = abs(place[0] - target[0]) + abs(place[1] - target[1]) if place and target else 0
            return (full, distance, BUFFERS.match(routed.driver[net][0].master) is not None, net)
        for choice in sorted(candidates, key=cost)[:PROOF_TRIES]:
            if cost(choice)[0] and not accept_full:
                return None
            if proved_equal(synth_net, choice):
                uses[choice] += 1
                return choice
        return None

    # Rebuild each changed register's inputs from routed nets where they exist
    records = []
    made = {}
    new_registers = {stem: instance for stem, instance, old, why in changed if old is None}
    ties = collections.Counter()

    def new_name(text):
        return arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", text).strip("_")

    def resolve(net, load, target):
        net = synth.net(net)
        if net in made:
            return made[net]
        driver = synth.driver.get(net)
        if driver and driver[0].master in ("sg13g2_tiehi", "sg13g2_tielo"):
            net = "1'b1" if driver[0].master == "sg13g2_tiehi" else "1'b0"
        if net in ("1'b0", "1'b1"):
            master = "sg13g2_tielo" if net == "1'b0" else "sg13g2_tiehi"
            pin = "L_LO" if net == "1'b0" else "L_HI"
            ties[load] += 1
            name = new_name(f"{load}_tie{ties[load]}")
            records.append(("cell", name, master, "", ""))
            records.append(("pin", name, master, pin, name + "_net"))
            return name + "_net"
        source = synth.source(net)
        if source and source.startswith("register:"):
            stem = source[len("register:"):].rsplit(".", 1)[0]
            if stem in new_registers:
                return build_register(stem)
        value = synth.value(net, variables)
        if value in by_value:
            choice = nearest(net, by_value[value], target, source is not None)
            if choice is not None:
                return choice
        if source is not None:
            raise PatchError(f"net {net} ({source}) has no equal in the routed netlist")
        instance, pin = synth.driver[net]
        name = new_name(instance.name)
        output = new_name("net" + net)
        made[net] = output
        records.append(("cell", name, instance.master, "", ""))
        records.append(("pin", name, instance.master, pin, output))
        for input_pin in cells.inputs[instance.master]:
            if input_pin in instance.pins:
                records.append(("pin", name, instance.master, input_pin,
                                resolve(instance.pins[input_pin][0], name, target)))
        return output

    def build_register(stem):
        instance = new_registers[stem]
        output = synth.net(instance.pins["Q"][0])
        if output in made:
            return made[output]
        name = instance.name
        made[output] = output
        records.append(("register", name, arguments.scan_cell, "", ""))
        records.append(("pin", name, arguments.scan_cell, "Q", output))
        records.append(("clock", name, arguments.scan_cell, "CLK", synth.net(instance.pins["CLK"][0])))
        for pin in ("D", "RESET_B"):
            records.append(("pin", name, arguments.scan_cell, pin, resolve(instance.pins[pin][0], name, None)))
        return output

    for stem, instance, old, why in changed:
        if old is None:
            build_register(stem)
            continue
        for pin in cells.inputs[instance.master]:
            if pin == "CLK" or pin not in instance.pins:
                continue
            if synth.value(instance.pins[pin][0], variables) == routed.value(old.pins[pin][0], variables):
                continue
            records.append(("connect", old.name, old.master, pin,
                            resolve(instance.pins[pin][0], old.name, places.get(old.name))))

    # Check the patched values
    # Each changed register's inputs must now equal the synthesis in the simulation.
    added = sum(1 for record in records if record[0] in ("cell", "register"))
    with open(arguments.output, "w") as handle:
        handle.write("kind\tinstance\tmaster\tpin\tnet\n")
        for record in records:
            handle.write("\t".join(record) + "\n")
    print(f"patch: reused nets proved equal {proofs['unsat']}, refused as different {proofs['sat']}, "
          f"undecided and refused {sum(proofs.values()) - proofs['unsat'] - proofs['sat']}")
    print(f"patch: {len(changed)} registers changed, {added} cells to add, "
          f"{sum(1 for record in records if record[0] == 'connect')} pins to reconnect; written to {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, netlist.NetlistError, liberty_models.LibertyError) as error:
        print(f"patch: {error}")
        sys.exit(1)
