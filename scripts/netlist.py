# Gate-level netlist reader

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []
        self.nets = set()

    def port_bits(self, port):
        if port not in self.widths:
            return [port]
        high, low = self.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return ["1'b" + bit.lower() for bit in bits]


def read(path, top=None):
    with open(path) as handle:
        tokens = list(tokens_of(handle.read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def range_of():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def bits_of(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += bits_of(module)
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.port_bits(token) if token in module.widths else [token]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(token)
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                width = range_of() if peek() == "[" else None
                while True:
                    name = take()
                    module.nets.add(name)
                    if width:
                        module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                while True:
                    left = bits_of(module)
                    take("=")
                    right = bits_of(module)
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assignment of {len(right)} bits to {len(left)}")
                    module.aliases += list(zip(left, right))
                    if take() == ";":
                        break
            else:
                instance = Instance(keyword, take())
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    instance.pins[pin] = bits_of(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        return list(modules.values())[-1]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules[top]


# Copy for simulation
# Rename each instance that shares its name with a net, which C++ models of the netlist refuse.
def simulation_copy(path, output, module):
    clashes = {instance.name for instance in module.instances} & module.nets
    declaration = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")
    renamed = 0
    with open(path) as source, open(output, "w") as target:
        for line in source:
            match = declaration.match(line)
            if match:
                name = match.group(2)
                escaped = name.startswith("\\")
                plain = name[1:-1] if escaped else name
                if plain in clashes:
                    name = f"\\{plain}_cell " if escaped else f"{plain}_cell"
                    line = match.group(1) + name + match.group(3) + line[match.end():]
                    renamed += 1
            target.write(line)
    return renamed
