"""Output port removal from a netlist copy for the equivalence proof."""

import re
import sys


def remove_port(text, port):
    """Turn the output port into an inner wire of the top module."""
    header = re.search(r"module\s+hsu\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("remove_port: no module hsu in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: hsu has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port}")
    return text


def main():
    source, target, port = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(remove_port(text, port))
    print(f"remove_port: {port} removed from {source} into {target}")


if __name__ == "__main__":
    main()
