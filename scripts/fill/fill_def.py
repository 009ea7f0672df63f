#!/usr/bin/env python3
# Layout with its metal fill as a grounded net, for timing with the fill in the extraction
#
# Reads a round's routed DEF (with the LEF files that it names vias from) and its filled GDS, adds every metal fill rectangle of the GDS
# (the top cell's shapes on the fill datatype) to the database as a wire of the special net
# FILL_METAL with signal type GROUND, and writes the result as a DEF. An extraction of that DEF
# counts each coupling to the fill as capacitance to ground, which is the most that floating fill
# can add. The extraction ignores the database's own fill shapes (a DEF FILLS section), so the fill
# goes in as a net.

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_parasitics import Failed, export_fill  # noqa: E402

FILL_NET = "FILL_METAL"

SCRIPT = r"""
foreach lef $lefs { read_lef $lef }
read_def $layout
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[$block getDbUnitsPerMicron] != $units || $outline ne $fill_outline} {
    error "the layout has [$block getDbUnitsPerMicron] units per um and die $outline,\
        the fill $units and outline $fill_outline"
}
if {[$block findNet $net_name] ne "NULL"} { error "the layout already has a net $net_name" }
set net [odb::dbNet_create $block $net_name]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set layers {}
set counts {}
set handle [open $fill r]
while {[gets $handle line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} { error "no layer $name in the technology" }
        dict set layers $name $layer
    }
    odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 NONE
    dict incr counts $name
}
close $handle
dict for {name count} $counts { puts "fill_def: $name $count fill shapes" }
write_def $partial
puts "fill_def: wrote $partial"
"""


def say(message):
    print(f"fill_def: {message}", flush=True)


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write a layout with its GDS metal fill as a grounded special net.")
    parser.add_argument("layout", help="routed DEF of the round")
    parser.add_argument("gds", help="filled GDS of the same layout")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, in the order to read")
    parser.add_argument("--shapes", help="also write the fill rectangles to this file (layer and corners in "
                                         "database units, one a line), for the timing-ECO rounds")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for the layout tool")
    options = parser.parse_args()
    began = time.time()
    try:
        for path in [options.layout, options.gds] + options.lef:
            if not os.path.isfile(path):
                raise Failed(f"{path} is missing")
        folder = os.path.dirname(os.path.abspath(options.output))
        os.makedirs(folder, exist_ok=True)
        with tempfile.TemporaryDirectory(prefix="fill_def.", dir=folder) as work:
            fill = os.path.join(work, "fill.txt")
            units, outline, counts = export_fill(options.gds, fill)
            for name, (count, area) in counts.items():
                say(f"{name}: {count} fill shapes, {area:.0f} um2 in the GDS")
            partial = options.output + ".partial"
            script = os.path.join(work, "fill_def.tcl")
            with open(script, "w") as handle:
                handle.write("\n".join([
                    f"set lefs {{{' '.join(tcl_quote(os.path.abspath(lef)) for lef in options.lef)}}}",
                    f"set layout {tcl_quote(os.path.abspath(options.layout))}",
                    f"set fill {tcl_quote(fill)}",
                    f"set units {units}",
                    f"set fill_outline {{{' '.join(str(value) for value in outline)}}}",
                    f"set net_name {FILL_NET}",
                    f"set partial {tcl_quote(os.path.abspath(partial))}",
                ]) + "\n" + SCRIPT)
            log_path = os.path.splitext(options.output)[0] + ".log"
            with open(log_path, "w") as log:
                try:
                    code = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                          stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
                except FileNotFoundError:
                    raise Failed("openroad is not on PATH") from None
                except subprocess.TimeoutExpired:
                    raise Failed(f"the layout tool timed out after {options.timeout} s") from None
            with open(log_path) as log:
                text = log.read()
            errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
            if code != 0 or errors:
                raise Failed(f"the layout tool failed (exit {code}): {' '.join(errors[-3:])}, see {log_path}")
            # Every shape of the GDS must be in the database
            written = {}
            for line in text.splitlines():
                fields = line.split()
                if len(fields) == 5 and fields[0] == "fill_def:" and fields[3:] == ["fill", "shapes"]:
                    written[fields[1]] = int(fields[2])
            expected = {name: count for name, (count, _) in counts.items() if count}
            if written != expected:
                raise Failed(f"shapes in the GDS {expected}, added to the database {written}")
            os.replace(partial, options.output)
            if options.shapes:
                shutil.copyfile(fill, options.shapes + ".partial")
                os.replace(options.shapes + ".partial", options.shapes)
                say(f"wrote the fill rectangles to {options.shapes}")
        say(f"wrote {options.output} with {sum(expected.values())} fill shapes in {time.time() - began:.0f} s")
    except Failed as error:
        say(f"failed: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
