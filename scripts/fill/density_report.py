#!/usr/bin/env python3
# Densities and markers of the kit's density deck

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="Print the density deck's layer densities and fail on any marker.")
    parser.add_argument("log", help="log of the density deck")
    parser.add_argument("report", help="marker database that the deck wrote")
    options = parser.parse_args()
    try:
        with open(options.log) as handle:
            text = handle.read()
        tree = ElementTree.parse(options.report)
    except (OSError, ElementTree.ParseError) as error:
        print(f"density: FAILED, {error}")
        return 1

    # Print the global densities
    densities = re.findall(r"(\S+)\s+Density % =\s*([0-9.]+)%", text)
    if not densities:
        print(f"density: FAILED, no density figures in {options.log}")
        return 1
    for layer, value in densities:
        print(f"density: {layer} {value} %")

    # Count the markers by rule
    items = tree.getroot().find("items")
    if items is None:
        print(f"density: FAILED, {options.report} has no item list")
        return 1
    rules = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "?").strip("'")
        rules[category] = rules.get(category, 0) + 1
    for rule, count in sorted(rules.items()):
        print(f"density: {count} markers of {rule}")
    print(f"density: {sum(rules.values())} markers in {options.report}")
    return 1 if rules else 0


if __name__ == "__main__":
    sys.exit(main())
