#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import re
import sys


class LibertyError(Exception):
    pass


# Read groups and attributes
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def parse(tokens):
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                value = []
                position += 1
                while tokens[position] not in (";", "}"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif following == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise LibertyError(f"unexpected '{following}' after '{name}'")
        raise LibertyError(f"group {kind} is not closed")

    if len(tokens) < 4 or tokens[1] != "(":
        raise LibertyError("the file does not start with a library group")
    closing = tokens.index(")")
    args = [unquote(token) for token in tokens[2:closing] if token != ","]
    if tokens[closing + 1] != "{":
        raise LibertyError("the library group has no body")
    position = closing + 2
    return parse_group(tokens[0], args)


# Liberty expressions to Verilog
def expression(text, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        operand_end = previous is not None and (previous == ")" or previous == "'" or re.match(r"[A-Za-z_01]", previous))
        if operand_start and operand_end:
            output.append("&")
        if token == "!":
            output.append("~")
        elif token == "'":
            operand = []
            depth = 0
            while output:
                item = output.pop()
                operand.insert(0, item)
                if item == ")":
                    depth += 1
                elif item == "(":
                    depth -= 1
                if depth == 0:
                    break
            output.append("~(" + " ".join(operand) + ")")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "0":
            output.append("1'b0")
        elif token == "1":
            output.append("1'b1")
        elif token in ("(", ")"):
            output.append(token)
        else:
            output.append(names.get(token, token))
        previous = token
    return " ".join(output)


def edge_of(text, names):
    text = text.strip()
    match = re.fullmatch(r"!\s*\(?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?", text)
    if match:
        return "negedge " + names.get(match.group(1), match.group(1))
    match = re.fullmatch(r"\(?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?", text)
    if match:
        return "posedge " + names.get(match.group(1), match.group(1))
    raise LibertyError(f"cannot take an edge of '{text}'")


def both_value(setting, state):
    return {"L": "1'b0", "H": "1'b1", "N": state, "T": "~" + state}.get(setting, "1'b0")


# Clock gates
# Write these by hand, since Liberty gives them as state tables. The latch opens while CLK is low.
CLOCK_GATES = {
    "sg13g2_lgcp_1": ["CLK", "GATE"],
    "sg13g2_slgcp_1": ["CLK", "GATE", "SCE"],
}


def clock_gate_model(name, inputs):
    enable = " | ".join(pin for pin in inputs if pin != "CLK")
    lines = [f"module {name} ({', '.join(inputs)}, GCLK);"]
    lines += [f"  input {pin};" for pin in inputs]
    lines.append("  output GCLK;")
    lines.append("  reg enabled;")
    lines.append("  always_latch begin")
    lines.append(f"    if (!CLK) enabled = {enable};")
    lines.append("  end")
    lines.append("  assign GCLK = CLK & enabled;")
    lines.append("endmodule")
    return lines


def cell_model(cell):
    name = cell.args[0]
    if name in CLOCK_GATES:
        return clock_gate_model(name, CLOCK_GATES[name])
    pins = [pin for pin in cell.children("pin") if pin.attributes.get("direction") in ("input", "output", "inout")]
    for bus in cell.children("bus"):
        raise LibertyError(f"{name}: bus pins are not modelled")
    ports = [pin.args[0] for pin in pins]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in pins:
        lines.append(f"  {pin.attributes['direction']} {pin.args[0]};")
    states = {}
    sequential = cell.children("ff") + cell.children("latch")
    for group in sequential:
        state, inverse = group.args[0], group.args[1] if len(group.args) > 1 else None
        lines.append(f"  reg {state};")
        states[state] = state
        if inverse:
            states[inverse] = f"(~{state})"
    names = dict(states)
    for group in cell.children("ff"):
        state = group.args[0]
        clear = group.attributes.get("clear")
        preset = group.attributes.get("preset")
        events = [edge_of(group.attributes["clocked_on"], names)]
        if clear:
            events.append(edge_of(clear, names))
        if preset:
            events.append(edge_of(preset, names))
        next_state = expression(group.attributes["next_state"], names)
        lines.append(f"  always @({' or '.join(events)}) begin")
        keyword = "if"
        if clear and preset:
            both = both_value(group.attributes.get("clear_preset_var1", "L"), state)
            lines.append(f"    if (({expression(clear, names)}) & ({expression(preset, names)})) {state} <= {both};")
            keyword = "else if"
        if clear:
            lines.append(f"    {keyword} ({expression(clear, names)}) {state} <= 1'b0;")
            keyword = "else if"
        if preset:
            lines.append(f"    {keyword} ({expression(preset, names)}) {state} <= 1'b1;")
            keyword = "else if"
        if keyword == "if":
            lines.append(f"    {state} <= {next_state};")
        else:
            lines.append(f"    else {state} <= {next_state};")
        lines.append("  end")
    for group in cell.children("latch"):
        state = group.args[0]
        clear = group.attributes.get("clear")
        preset = group.attributes.get("preset")
        enable = expression(group.attributes["enable"], names)
        data = expression(group.attributes["data_in"], names)
        lines.append("  always_latch begin")
        keyword = "if"
        if clear:
            lines.append(f"    if ({expression(clear, names)}) {state} = 1'b0;")
            keyword = "else if"
        if preset:
            lines.append(f"    {keyword} ({expression(preset, names)}) {state} = 1'b1;")
            keyword = "else if"
        lines.append(f"    {keyword} ({enable}) {state} = {data};")
        lines.append("  end")
    for pin in pins:
        if pin.attributes.get("direction") != "output":
            continue
        function = pin.attributes.get("function")
        if function is None:
            raise LibertyError(f"{name}: output {pin.args[0]} has no function")
        value = expression(function, names)
        three_state = pin.attributes.get("three_state")
        if three_state:
            value = f"({expression(three_state, names)}) ? 1'bz : ({value})"
        lines.append(f"  assign {pin.args[0]} = {value};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of a Liberty file's cells")
    parser.add_argument("liberty")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        with open(arguments.liberty) as handle:
            library = parse(tokenize(handle.read()))
        cells = library.children("cell")
        if not cells:
            raise LibertyError("no cells")
        text = [f"// Cell models from {arguments.liberty.rsplit('/', 1)[-1]}", ""]
        for cell in cells:
            text += cell_model(cell) + [""]
    except (OSError, LibertyError, KeyError, IndexError) as error:
        print(f"liberty_models: {arguments.liberty}: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"liberty_models: {len(cells)} cells from {arguments.liberty} into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
