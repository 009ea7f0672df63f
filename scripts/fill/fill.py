#!/usr/bin/env python3
# Density fill of a block GDS

import argparse
import fnmatch
import json
import multiprocessing
import os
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

# Layers whose presence makes an instance a cell rather than a via
DEVICE_LAYERS = [ACTIV, GATPOLY, CONT, PSD, NWELL, NBULAY] + OUTLINES

started = time.time()
log_file = None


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


def fill_plans(rules):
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
        plans[name] = {
            "layer": number,
            "shapes": shapes,
            "space": space,
            "edge": spacing,
            "keepouts": [((number, 0), spacing), ((number, 2), spacing), (TRANS, trans_spacing),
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


def run_layers(arguments):
    names, input_path, top_name, memories, over_memories, rules_path, work = arguments
    rules = load_rules(rules_path)
    plans = fill_plans(rules)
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
        area = die.sized(-um(plan["edge"], dbu)) - keepout(layout, top, plan, kept_clear)
        if "after" in plan:
            earlier, spacing = plan["after"]
            area -= placed[earlier].sized(um(spacing, dbu))
        log(f"{name}: filling {area.area() * dbu * dbu / 1e6:.3f} mm2 of free area")
        fill, too_close = fill_layer(layout, plan, area)
        fill, off_grid = on_grid(fill, um(rules["grid"], dbu))
        if too_close or off_grid:
            log(f"{name}: left out {too_close} shapes too close to another, {off_grid} off the {rules['grid']} um grid")
        placed[name] = fill
        output_top.shapes(output.layer(plan["layer"], FILL_DATATYPE)).insert(fill)
        fill_area = fill.area() * dbu * dbu
        results.append((name, fill.count(), fill_area, fill_area / (die.area() * dbu * dbu)))
        log(f"{name}: {fill.count()} shapes, {fill_area:.0f} um2, {100 * results[-1][3]:.2f} % of the block")
    path = os.path.join(work, "_".join(names) + ".oas")
    output.write(path)
    return path, results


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

        # Fill the layers in parallel
        # Activ comes before GatPoly in one job, since poly fill keeps its spacing to the Activ fill.
        jobs = [["Activ", "GatPoly"]] + [[name] for name in METALS]
        output_folder = os.path.dirname(os.path.abspath(arguments.output))
        work = tempfile.mkdtemp(prefix="fill.", dir=output_folder)
        log(f"{arguments.input}: {len(jobs)} jobs, {arguments.jobs} at once, memories {' '.join(memories)}")
        if arguments.over_memories:
            log(f"filled over the memories: {' '.join(arguments.over_memories)}")
        tasks = [(names, arguments.input, arguments.top, memories, arguments.over_memories, arguments.rules, work)
                 for names in jobs]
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

        # Write through a partial file, so that a stopped run leaves no output
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        partial = arguments.output + ".partial"
        layout.write(partial, options)
        os.replace(partial, arguments.output)

        log(f"{'layer':10s} {'shapes':>9s} {'area um2':>12s} {'of block':>9s}")
        for path, results in outcomes:
            for name, count, area, fraction in results:
                log(f"{name:10s} {count:9d} {area:12.0f} {100 * fraction:8.2f}%")
        log(f"wrote {arguments.output}")
    except FillError as error:
        log(f"failed: {error}")
        sys.exit(1)
    finally:
        if work:
            shutil.rmtree(work, ignore_errors=True)


if __name__ == "__main__":
    main()
