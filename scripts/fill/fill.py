#!/usr/bin/env python3
# Density fill of a block GDS

import argparse
import fnmatch
import json
import multiprocessing
import os
import re
import shutil
import sys
import tempfile
import time

import klayout.db as db

FILL_DATATYPE = 22

# Kit layers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = (160, 0)
OUTLINES = [(189, 0), (189, 4)]
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

METAL_ORDER = list(METALS)

# Layers whose presence makes an instance a cell rather than a via
DEVICE_LAYERS = [ACTIV, GATPOLY, CONT, PSD, NWELL, NBULAY] + OUTLINES

started = time.time()
log_file = None

# Keep-outs around chosen nets, by layer, shared with the layer jobs
GUARDS = {}


def log(message):
    line = f"fill: {time.time() - started:7.1f} s  {message}"
    print(line, flush=True)
    if log_file:
        log_file.write(line + "\n")
        log_file.flush()


class FillError(Exception):
    pass


# Rule values
# Every size and spacing is the kit's, read from the rule values that its DRC decks use. The keys
# follow the rule names, so AFil_c is rule AFil.c.
def load_rules(path):
    with open(path) as file:
        return json.load(file)["drc_rules"]


def um(value, dbu):
    return int(round(value / dbu))


# Fill plans
# A plan names the fill layer, its shapes (largest first), their spacing, the spacing to the edge
# of the block, and each keep-out layer with its spacing. Metal keep-outs are taken from every shape
# of the layer. Activ and GatPoly fill also stays out of every cell.
# The kit's own patterns alone (metal 5 x 2 um at 1.2 um, as in the flow's fill.json) reached only
# 29% Metal2 on the block, against 35%. So each layer starts with a square of its maximum width and
# ends with strips and squares of its minimum width, in between the kit's pattern both ways round.
METAL_FILL_MINIMUM_WIDTH = 1.0  # MFil.a1; the rule values file carries 2.0, the kit's full deck 1.0


def fill_shapes(largest, pattern, smallest):
    shapes = [(largest, largest), pattern, (pattern[1], pattern[0]), (largest, smallest), (smallest, largest),
              (smallest, smallest)]
    return [shape for number, shape in enumerate(shapes) if shape not in shapes[:number]]


def fill_plans(rules, spacings=None):
    plans = {
        "Activ": {
            "layer": ACTIV[0],
            "shapes": fill_shapes(rules["AFil_a"], (rules["AFil_size_x"], rules["AFil_size_y"]), rules["AFil_a1"]),
            "space": rules["AFil_b"],
            "edge": rules["AFil_c1"],
            "keepouts": [(ACTIV, rules["AFil_c1"]), (CONT, rules["AFil_c"]), (GATPOLY, rules["AFil_c"]),
                         (NWELL, rules["AFil_d"]), (NBULAY, rules["AFil_d"]), (TRANS, rules["AFil_e"]),
                         (PWELL_BLOCK, rules["AFil_i"]), ((ACTIV[0], 23), 0.0)],
            "cells": True,
        },
        "GatPoly": {
            "layer": GATPOLY[0],
            "shapes": fill_shapes(rules["GFil_a"], (rules["GFil_size_x"], rules["GFil_size_y"]), rules["GFil_b"]),
            "space": rules["GFil_c"],
            "edge": rules["GFil_d"],
            "keepouts": [(ACTIV, rules["GFil_d"]), (GATPOLY, rules["GFil_d"]), (CONT, rules["GFil_d"]),
                         (PSD, rules["GFil_d"]), (NSD_BLOCK, rules["GFil_d"]), (SALBLOCK, rules["GFil_d"]),
                         (NWELL, rules["GFil_e"]), (NBULAY, rules["GFil_e"]), (TRANS, rules["GFil_f"]),
                         ((GATPOLY[0], 23), 0.0)],
            "cells": True,
            "after": ("Activ", rules["GFil_d"]),
        },
    }
    for name, number in METALS.items():
        if name.startswith("TopMetal"):
            prefix = name.replace("TopMetal", "TM") + "Fil"
            shapes = fill_shapes(rules[f"{prefix}_a1"], (rules[f"{prefix}_size_x"], rules[f"{prefix}_size_y"]),
                                 rules[f"{prefix}_a"])
            space, spacing, trans_spacing = rules[f"{prefix}_b"], rules[f"{prefix}_c"], rules[f"{prefix}_d"]
        else:
            shapes = fill_shapes(rules["MFil_a2"], (rules["MFil_size_x"], rules["MFil_size_y"]),
                                 METAL_FILL_MINIMUM_WIDTH)
            space, spacing, trans_spacing = rules["MFil_b"], rules["MFil_c"], rules["MFil_d"]
        drawn_spacing = max(spacing, (spacings or {}).get(name, spacing))
        plans[name] = {
            "layer": number,
            "shapes": shapes,
            "space": space,
            "edge": spacing,
            "keepouts": [((number, 0), drawn_spacing), ((number, 2), drawn_spacing), (TRANS, trans_spacing),
                         ((number, 23), 0.0), ((number, 24), 0.0), (NO_METAL_FILL, 0.0)],
            "cells": False,
        }
    return plans


def layer_index(layout, layer):
    return layout.find_layer(layer[0], layer[1])


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise FillError(f"no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise FillError(f"{len(tops)} top cells, name one with --top")
    return tops[0]


# Outline of the block, or its extent if it has none
def block_outline(layout, top):
    outline = db.Region()
    for layer in OUTLINES:
        index = layer_index(layout, layer)
        if index is not None:
            outline.insert(top.shapes(index))
    return db.Region(outline.bbox() if not outline.is_empty() else top.bbox())


def is_memory(cell, patterns):
    return any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns)


def is_device_cell(layout, cell):
    for layer in DEVICE_LAYERS:
        index = layer_index(layout, layer)
        if index is not None and not cell.bbox_per_layer(index).empty():
            return True
    return False


# Keep-out of one fill layer
def keepout(layout, top, plan, memories):
    dbu = layout.dbu
    region = db.Region()

    # Size each drawn layer by its spacing
    for layer, spacing in plan["keepouts"]:
        index = layer_index(layout, layer)
        if index is None:
            continue
        if plan["cells"]:
            shapes = db.Region(top.shapes(index))
        else:
            iterator = top.begin_shapes_rec(index)
            for pattern in memories:
                iterator.unselect_cells(pattern)
            shapes = db.Region(iterator)
        if not shapes.is_empty():
            region.insert(shapes.sized(um(spacing, dbu)) if spacing > 0 else shapes)

    # Keep the memories clear, and for front-end fill every cell
    masters = {}
    for instance in top.each_inst():
        cell = instance.cell
        index = cell.cell_index()
        if index not in masters:
            boxes = []
            if is_memory(cell, memories) or (plan["cells"] and is_device_cell(layout, cell)):
                boxes.append(cell.bbox())
                for layer, spacing in plan["keepouts"]:
                    layer_box = db.Box() if layer_index(layout, layer) is None \
                        else cell.bbox_per_layer(layer_index(layout, layer))
                    if not layer_box.empty():
                        boxes.append(layer_box.enlarged(um(spacing, dbu), um(spacing, dbu)))
            masters[index] = boxes
        for transformation in instance.cell_inst.each_cplx_trans():
            for box in masters[index]:
                region.insert(box.transformed(transformation))
    return region


# Fill of one layer
# Each shape fills what the larger ones left, at the fill spacing from them. The origin is left free,
# so each piece of free area places its own pattern. fill_region can then place shapes closer than
# the pattern's step, inside one piece (0.395 um on Metal1) or across two pieces whose corners almost
# meet (0.414 um on Metal2), against 0.42 for MnFil.b. Each shape that comes too close to another is
# taken out again.
def fill_layer(layout, plan, region):
    dbu = layout.dbu
    scratch = db.Layout()
    scratch.dbu = dbu
    fill_index = scratch.layer(plan["layer"], FILL_DATATYPE)
    space = um(plan["space"], dbu)
    fill = db.Region()
    removed = 0
    remaining = region.merged(True, 0)
    for width, height in plan["shapes"]:
        width, height = um(width, dbu), um(height, dbu)
        pattern = scratch.create_cell(f"pattern_{width}_{height}")
        pattern.shapes(fill_index).insert(db.Box(0, 0, width, height))
        placed = scratch.create_cell(f"placed_{width}_{height}")
        left = db.Region()
        untouched = db.Region()
        placed.fill_region(remaining, pattern.cell_index(), db.Box(0, 0, width, height),
                           db.Vector(width + space, 0), db.Vector(0, height + space), None,
                           left, db.Vector(space, space), untouched)
        placed.flatten(True)
        shapes = db.Region(placed.shapes(fill_index))
        close_edges = shapes.space_check(space).second_edges() + fill.separation_check(shapes, space).second_edges()
        too_close = shapes.interacting(close_edges)
        removed += too_close.count()
        fill += shapes - too_close
        remaining = (left + untouched).merged(True, 0)
    return fill, removed


# Drop fill off the drawing grid
def on_grid(fill, grid):
    kept = db.Region()
    dropped = 0
    for polygon in fill.each():
        box = polygon.bbox()
        if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
            dropped += 1
        else:
            kept.insert(polygon)
    return kept, dropped


# Density rules of one layer
# Global minimum and maximum, and for Metal1 to Metal5 the minimum and maximum of any window, as
# fractions. The top metals have global limits only.
def density_rules(rules, name):
    if name.startswith("TopMetal"):
        prefix = name.replace("TopMetal", "TM")
        return {"global": (rules[f"{prefix}_c"], rules[f"{prefix}_d"]), "window": None}
    prefix = "M1" if name == "Metal1" else "Mn"
    return {"global": (rules[f"{prefix}_j"], rules[f"{prefix}_k"]),
            "window": (rules["MFil_h"], rules["MFil_k"]), "size": rules["MFil_h_w"]}


# Windows of the density check
# Windows of the rule's size step by half of it from the block's lower left corner. Where the last
# one falls short of the top or right edge, a row or column flush with that edge is added.
def density_windows(die, size, dbu):
    box = die.bbox()
    width, step = um(size, dbu), um(size / 2, dbu)

    def starts(low, high):
        if high - low <= width:
            return [low]
        values = list(range(low, high - width + 1, step))
        if values[-1] + width < high:
            values.append(high - width)
        return values

    return [db.Box(x, y, min(x + width, box.right), min(y + width, box.top))
            for x in starts(box.left, box.right) for y in starts(box.bottom, box.top)]


# Global and window densities of drawn metal with its fill
def layer_density(layout, top, number, fill, die, limits):
    dbu = layout.dbu
    index = layer_index(layout, (number, 0))
    metal = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    metal = (metal + fill).merged()
    die_area = die.area()
    result = {"global": metal.area() / die_area, "windows": None, "boxes": []}
    if limits["window"]:
        for window in density_windows(die, limits["size"], dbu):
            result["boxes"].append((window, metal.area(window) / window.area()))
        densities = [value for _, value in result["boxes"]]
        result["windows"] = (min(densities), max(densities), len(densities))
    return result


# Nets of the DEF that it marks as clock nets
def clock_nets(path):
    nets = set()
    section = False
    name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                section = True
            elif text.startswith("END NETS"):
                break
            elif section:
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                if name and re.search(r"\+ USE CLOCK\b", text):
                    nets.add(name)
    return nets


# Keep-out around guarded nets
# Each class of nets keeps the fill of a wire's own layer a distance away from the wire, and that of
# the layers just below and above a distance away from its outline, so that the fill adds little
# capacitance to it. The distances can differ by the wire's layer. The wires come from the routed DEF, whose net names the reader keeps.
def guard_regions(def_path, lefs, map_file, classes):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_fills = False
    config.produce_net_names = True
    options.lefdef_config = config
    layout.read(def_path, options)
    top = top_cell(layout, None)
    dbu = layout.dbu
    regions = {name: db.Region() for name in METAL_ORDER}
    for label, nets, widths in classes:
        found = set()
        wires = {}
        for name, number in METALS.items():
            index = layer_index(layout, (number, 0))
            wires[name] = db.Region()
            if index is None:
                continue
            for shape in top.shapes(index).each():
                net = shape.property(1)
                if net in nets:
                    wires[name].insert(shape.polygon)
                    found.add(net)
            wires[name].merge()
        missing = sorted(nets - found)
        log(f"{label}: {len(found)} of {len(nets)} nets found with wires in {def_path}")
        if len(missing) > 0.01 * len(nets):
            raise FillError(f"{label}: {len(missing)} nets have no wires in the DEF, for example {missing[:3]}")
        for position, name in enumerate(METAL_ORDER):
            same, below, above = widths.get(name, widths.get("*", (None, None, None)))
            for other, width in ((name, same), (METAL_ORDER[position - 1] if position else None, below),
                                 (METAL_ORDER[position + 1] if position + 1 < len(METAL_ORDER) else None, above)):
                if other and width is not None:
                    regions[other] += wires[name].sized(um(width, dbu))
    for name in METAL_ORDER:
        regions[name].merge()
    return regions


def run_layers(arguments):
    names, input_path, top_name, memories, over_memories, rules_path, work, spacings, margin = arguments
    rules = load_rules(rules_path)
    plans = fill_plans(rules, spacings)
    layout = read_layout(input_path)
    top = top_cell(layout, top_name)
    dbu = layout.dbu
    die = block_outline(layout, top)
    output = db.Layout()
    output.dbu = dbu
    output_top = output.create_cell(top.name)
    placed = {}
    results = []
    for name in names:
        plan = plans[name]
        kept_clear = [] if name in over_memories else memories
        log(f"{name}: keep-out" + ("" if kept_clear else ", filled over the memories"))
        free = die.sized(-um(plan["edge"], dbu)) - keepout(layout, top, plan, kept_clear)
        if "after" in plan:
            earlier, spacing = plan["after"]
            free -= placed[earlier].sized(um(spacing, dbu))
        guard = GUARDS.get(name, db.Region())
        if not guard.is_empty():
            log(f"{name}: {guard.area() * dbu * dbu:.0f} um2 kept clear around the guarded nets")
        limits = density_rules(rules, name) if name in METALS else None

        # Fill, and give the guarded nets' keep-out up where a window would fall short
        # A window under its limit and margin gets the fill that the keep-out took from it, and the
        # layer is filled again. Where the layer's global density falls short, the keep-out goes.
        lifted = db.Region()
        windows_lifted = []
        while True:
            area = free - (guard - lifted)
            log(f"{name}: filling {area.area() * dbu * dbu / 1e6:.3f} mm2 of free area")
            fill, too_close = fill_layer(layout, plan, area)
            fill, off_grid = on_grid(fill, um(rules["grid"], dbu))
            density = layer_density(layout, top, plan["layer"], fill, die, limits) if limits else None
            if not density or guard.is_empty() or (guard - lifted).is_empty():
                break
            if 100 * density["global"] < 100 * limits["global"][0] + margin:
                log(f"{name}: global density {100 * density['global']:.2f} % short, keep-out given up")
                lifted = db.Region(die)
                continue
            short = [box for box, value in density["boxes"]
                     if 100 * value < 100 * limits["window"][0] + margin and box not in windows_lifted]
            if not short:
                break
            log(f"{name}: {len(short)} windows short of {100 * limits['window'][0] + margin:.1f} %, "
                "keep-out given up in them")
            for box in short:
                windows_lifted.append(box)
                lifted.insert(box)
            lifted.merge()
        if too_close or off_grid:
            log(f"{name}: left out {too_close} shapes too close to another, {off_grid} off the {rules['grid']} um grid")
        placed[name] = fill
        output_top.shapes(output.layer(plan["layer"], FILL_DATATYPE)).insert(fill)
        fill_area = fill.area() * dbu * dbu
        results.append((name, fill.count(), fill_area, fill_area / (die.area() * dbu * dbu), density, limits))
        text = f"{name}: {fill.count()} shapes, {fill_area:.0f} um2, {100 * results[-1][3]:.2f} % of the block"
        if density:
            text += f", density {100 * density['global']:.2f} %"
            if density["windows"]:
                text += f", windows {100 * density['windows'][0]:.2f} to {100 * density['windows'][1]:.2f} %"
        log(text)
    path = os.path.join(work, "_".join(names) + ".oas")
    output.write(path)
    return path, results


def keepout_widths(items):
    widths = {}
    for item in items:
        layer, _, text = item.rpartition("=")
        fields = text.split(",")
        if len(fields) == 2:
            fields.append(fields[1])
        if len(fields) != 3 or (layer and layer not in METALS):
            raise FillError(f"keep-out {item}: expected [LAYER=]SAME,ADJACENT or [LAYER=]SAME,BELOW,ABOVE in um, "
                            "any may be 'none'")
        try:
            widths[layer or "*"] = tuple(None if field == "none" else float(field) for field in fields)
        except ValueError:
            raise FillError(f"keep-out {item}: expected numbers in um or 'none'") from None
    return widths


def density_misses(name, density, limits, margin):
    misses = []
    low, high = limits["global"]
    value = 100 * density["global"]
    if not 100 * low + margin <= value <= 100 * high - margin:
        misses.append(f"{name} global {value:.2f} %, limits {100 * low:.0f} to {100 * high:.0f} %")
    if density["windows"]:
        low, high = limits["window"]
        least, most = 100 * density["windows"][0], 100 * density["windows"][1]
        if least < 100 * low + margin or most > 100 * high - margin:
            misses.append(f"{name} windows {least:.2f} to {most:.2f} %, limits {100 * low:.0f} to {100 * high:.0f} %")
    return misses


def main():
    global log_file
    parser = argparse.ArgumentParser(description="Draw the kit's density fill into a block's top cell.")
    parser.add_argument("input", help="unfilled GDS")
    parser.add_argument("output", help="filled GDS")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--memory", action="append", default=[], help="cell name pattern kept clear of fill")
    parser.add_argument("--over-memories", action="append", default=[], choices=list(METALS),
                        help="metal layer filled over the memories too, at its spacing to their shapes")
    parser.add_argument("--spacing", action="append", default=[], metavar="LAYER=UM",
                        help="spacing of a metal layer's fill to its drawn shapes, above the rule's least spacing")
    parser.add_argument("--def", dest="def_path", help="routed DEF of the layout, for the guarded nets' wires")
    parser.add_argument("--lef", action="append", default=[], help="LEF file that the DEF needs")
    parser.add_argument("--map", help="layer map of the DEF")
    parser.add_argument("--clock-keepout", action="append", default=[], metavar="[LAYER=]SAME,BELOW,ABOVE",
                        help="keep-out in um around the DEF's clock nets on their layer and on the layers below "
                             "and above it, for the wires of one layer or of every metal; SAME,ADJACENT gives both "
                             "neighbours one width, and 'none' leaves a layer out")
    parser.add_argument("--guard-nets", help="file of further net names, one a line")
    parser.add_argument("--guard-keepout", action="append", default=[], metavar="[LAYER=]SAME,BELOW,ABOVE",
                        help="keep-out in um around the listed nets")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="density margin in percentage points inside each limit; a layer outside it fails")
    parser.add_argument("--jobs", type=int, default=4, help="layers filled at once")
    parser.add_argument("--log", help="copy of the progress messages")
    arguments = parser.parse_args()

    if arguments.log:
        log_file = open(arguments.log, "w")
    work = None
    try:
        for path in (arguments.input, arguments.rules):
            if not os.path.isfile(path):
                raise FillError(f"{path} is missing")
        memories = arguments.memory or ["RM_IHPSG13_*"]
        spacings = {}
        for item in arguments.spacing:
            name, _, value = item.partition("=")
            if name not in METALS or not value:
                raise FillError(f"--spacing {item}: expected LAYER=UM with a metal layer")
            spacings[name] = float(value)

        # Keep-outs around the guarded nets
        classes = []
        if arguments.clock_keepout:
            if not arguments.def_path:
                raise FillError("--clock-keepout needs --def")
            classes.append(("clock nets", clock_nets(arguments.def_path), keepout_widths(arguments.clock_keepout)))
        if arguments.guard_nets:
            if not (arguments.def_path and arguments.guard_keepout):
                raise FillError("--guard-nets needs --def and --guard-keepout")
            with open(arguments.guard_nets) as handle:
                nets = {line.split()[0].replace("\\", "") for line in handle
                        if line.strip() and not line.startswith("#")}
            classes.append(("listed nets", nets, keepout_widths(arguments.guard_keepout)))
        if classes:
            for path in [arguments.def_path, arguments.map] + arguments.lef:
                if not path or not os.path.isfile(path):
                    raise FillError(f"the DEF, its map and LEF files are needed: {path} is missing")
            for label, nets, widths in classes:
                if not nets:
                    raise FillError(f"no {label} to keep the fill away from")
                for layer, (same, below, above) in sorted(widths.items()):
                    log(f"{label}: {len(nets)} nets, fill kept away from their wires on "
                        f"{'every metal' if layer == '*' else layer} by {same} um on that layer, "
                        f"{below} um on the layer below and {above} um on the layer above")
            GUARDS.update(guard_regions(arguments.def_path, arguments.lef, arguments.map, classes))

        # Fill the layers in parallel
        # Activ comes before GatPoly in one job, since poly fill keeps its spacing to the Activ fill.
        jobs = [["Activ", "GatPoly"]] + [[name] for name in METALS]
        output_folder = os.path.dirname(os.path.abspath(arguments.output))
        work = tempfile.mkdtemp(prefix="fill.", dir=output_folder)
        log(f"{arguments.input}: {len(jobs)} jobs, {arguments.jobs} at once, memories {' '.join(memories)}")
        if arguments.over_memories:
            log(f"filled over the memories: {' '.join(arguments.over_memories)}")
        tasks = [(names, arguments.input, arguments.top, memories, arguments.over_memories, arguments.rules, work,
                  spacings, arguments.margin) for names in jobs]
        with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
            outcomes = pool.map(run_layers, tasks, chunksize=1)

        # Merge the fill into the top cell
        log("merging the fill into the top cell")
        layout = read_layout(arguments.input)
        top = top_cell(layout, arguments.top)
        for path, results in outcomes:
            fill = read_layout(path)
            fill_top = fill.top_cells()[0]
            for index in fill.layer_indexes():
                info = fill.get_info(index)
                top.shapes(layout.layer(info.layer, info.datatype)).insert(fill_top.shapes(index))

        log(f"{'layer':10s} {'shapes':>9s} {'area um2':>12s} {'of block':>9s} {'density':>8s} {'windows':>16s}")
        short = []
        for path, results in outcomes:
            for name, count, area, fraction, density, limits in results:
                line = f"{name:10s} {count:9d} {area:12.0f} {100 * fraction:8.2f}%"
                if density:
                    line += f" {100 * density['global']:7.2f}%"
                    if density["windows"]:
                        line += f" {100 * density['windows'][0]:7.2f}..{100 * density['windows'][1]:.2f}%"
                    short += density_misses(name, density, limits, arguments.margin)
                log(line)
        for miss in short:
            log(f"density outside the limits with a margin of {arguments.margin} points: {miss}")
        if short:
            raise FillError(f"{len(short)} densities outside the limits with their margin, no GDS written")

        # Write through a partial file, so that a stopped run leaves no output
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        partial = arguments.output + ".partial"
        layout.write(partial, options)
        os.replace(partial, arguments.output)

        log(f"wrote {arguments.output}")
    except FillError as error:
        log(f"failed: {error}")
        sys.exit(1)
    finally:
        if work:
            shutil.rmtree(work, ignore_errors=True)


if __name__ == "__main__":
    main()
