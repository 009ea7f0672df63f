#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 20.0


class CheckError(Exception):
    pass


def load(path, lefs, map_file):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        if not lefs or not map_file:
            raise CheckError("a DEF needs --lef and --map")
        config = options.lefdef_config
        config.map_file = map_file
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.produce_fills = False
        options.lefdef_config = config
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# Wide lines and their neighbours
# Keep the parts of TopMetal2 wider than the limit by shrinking and growing back, then look for
# edges of a wide part that face any TopMetal2 edge closer than the search distance over a
# projected run of more than the limit.
def measure(layout, top):
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        raise CheckError("the layout has no TopMetal2 shapes (134/0)")
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    run = round(RUN_UM / dbu) + 1
    pairs = metal.space_check(round(SEARCH_UM / dbu), False, db.Metrics.Projection, None, run, None)
    qualifying = []
    for pair in pairs.each():
        first = db.Edges(pair.first).interacting(wide)
        second = db.Edges(pair.second).interacting(wide)
        if first.is_empty() and second.is_empty():
            continue
        qualifying.append((pair.distance() * dbu, pair))
    qualifying.sort(key=lambda item: item[0])
    return metal, wide, qualifying


def check(path, lefs, map_file):
    print(f"tm2: reading {path}", flush=True)
    layout, top = load(path, lefs, map_file)
    metal, wide, qualifying = measure(layout, top)
    print(f"tm2: {metal.count()} TopMetal2 shapes in {top.name}, {wide.count()} of them with parts wider than "
          f"{WIDE_UM} um", flush=True)
    if metal.is_empty():
        raise CheckError("the layout has no TopMetal2 shapes")
    violations = [(distance, pair) for distance, pair in qualifying if distance < SPACE_UM - 1e-6]
    for distance, pair in violations[:20]:
        box = pair.bbox()
        print(f"tm2: {distance:.3f} um between wide lines over ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
              f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um")
    if qualifying:
        figure = f"{qualifying[0][0]:.3f} um"
    else:
        figure = f"none within {SEARCH_UM} um"
    print(f"tm2: closest wide TopMetal2 lines side by side for over {RUN_UM} um: {figure}, limit {SPACE_UM} um")
    print(f"tm2: {len(violations)} places closer than {SPACE_UM} um")
    return not violations


# Small layouts of the test mode
# Draw two 10 um straps that run 80 um side by side, 5 um apart in the good case and 4 um in the
# bad one, with neighbours that the rule allows: narrow lines 2 um apart and wide lines 3 um apart
# for only 40 um.
def write_case(path, bad):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    index = layout.layer(*TOP_METAL2)

    def box(x1, y1, x2, y2):
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    gap = 4.0 if bad else 5.0
    box(0, 0, 100, 10)
    box(10, 10 + gap, 90, 20 + gap)
    box(0, 100, 100, 104)
    box(0, 106, 100, 110)
    box(0, 200, 40, 210)
    box(0, 213, 40, 223)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description="Check the spacing of wide TopMetal2 lines in a GDS or DEF")
    parser.add_argument("layout", nargs="?")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map")
    parser.add_argument("--test", choices=["good", "bad"], help="write a small case and check it")
    parser.add_argument("--work", default=".")
    arguments = parser.parse_args()
    try:
        path = arguments.layout
        if arguments.test:
            os.makedirs(arguments.work, exist_ok=True)
            path = os.path.join(arguments.work, f"tm2_{arguments.test}.gds")
            write_case(path, arguments.test == "bad")
            print(f"tm2: wrote the {arguments.test} case {path}")
        if not path:
            raise CheckError("no layout given")
        passed = check(path, arguments.lef, arguments.map)
    except CheckError as error:
        print(f"tm2: FAIL: {error}")
        return 1
    print("tm2: PASS" if passed else "tm2: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
