#!/usr/bin/env python3
# Net capacitance of a layout with and without its fill

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill import clock_nets  # noqa: E402
from fill_parasitics import Failed, net_caps  # noqa: E402

EXTRACTION = r"""
foreach lef $lefs { read_lef $lef }
read_def $layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "fill caps: wrote $spef"
"""


def say(message):
    print(f"fill caps: {message}", flush=True)


# Extract one DEF at the nominal corner with the kit's rules
def extract(layout, lefs, rules, spef, timeout):
    script = spef + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"set lefs {{{' '.join('{' + os.path.abspath(lef) + '}' for lef in lefs)}}}\n"
                     f"set layout {{{os.path.abspath(layout)}}}\nset rules {{{os.path.abspath(rules)}}}\n"
                     f"set spef {{{os.path.abspath(spef)}}}\n" + EXTRACTION)
    say(f"extracting {layout}")
    with open(spef + ".log", "w") as log:
        try:
            code = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                  stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            raise Failed("openroad is not on PATH") from None
        except subprocess.TimeoutExpired:
            raise Failed(f"{layout}: extraction timed out after {timeout} s") from None
    with open(spef + ".log") as log:
        text = log.read()
    if code != 0 or re.search(r"^(Error|\[ERROR)", text, re.M) or not os.path.isfile(spef):
        raise Failed(f"{layout}: extraction failed (exit {code}), see {spef}.log")


def main():
    parser = argparse.ArgumentParser(description="Sum the nominal net capacitance of a layout by net class.")
    parser.add_argument("layout", help="DEF, with or without the fill net")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--clock-def", help="DEF whose clock nets form the clock class (default: the layout)")
    parser.add_argument("--nets", help="file of further net names, one a line, as a class of its own")
    parser.add_argument("--spef", required=True, help="SPEF to write, or to read if it exists")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    try:
        if not os.path.isfile(options.spef):
            extract(options.layout, options.lef, options.rules, options.spef, options.timeout)
        caps = net_caps(options.spef)
        classes = {"clock": {net.replace("\\", "") for net in clock_nets(options.clock_def or options.layout)}}
        if options.nets:
            with open(options.nets) as handle:
                classes["listed"] = {line.split()[0].replace("\\", "") for line in handle
                                     if line.strip() and not line.startswith("#")}
        totals = {name: [0, 0.0] for name in list(classes) + ["other", "all"]}
        for net, (total, _, _) in caps.items():
            name = net.replace("\\", "")
            group = next((label for label, members in classes.items() if name in members), "other")
            for key in (group, "all"):
                totals[key][0] += 1
                totals[key][1] += total
        for label, members in classes.items():
            if totals[label][0] < 0.99 * len(members):
                raise Failed(f"only {totals[label][0]} of {len(members)} {label} nets are in {options.spef}")
        for label, (count, total) in totals.items():
            print(f"caps {label} {count} {total / 1000:.3f}")
    except Failed as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
