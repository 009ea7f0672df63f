#!/usr/bin/env python3
# Clock-net capacitance against the fill's keep-out

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def say(message):
    print(f"keepout sweep: {message}", flush=True)


class Failed(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0:
        raise Failed(f"{' '.join(command[:3])} failed (exit {code}), see {log}")
    with open(log) as handle:
        return handle.read()


# One keep-out: fill, the layout with the fill as a net, its extraction and the sums by class
def variant(options, name, keepout):
    folder = os.path.join(options.work, name)
    os.makedirs(folder, exist_ok=True)
    gds, layout, spef = (os.path.join(folder, file) for file in ("hsu.filled.gds", "hsu.fillnet.def", "nominal.spef"))
    lefs = [argument for lef in options.lef for argument in ("--lef", lef)]
    fill = [sys.executable, os.path.join(HERE, "fill.py"), options.gds, gds, "--rules", options.rules,
            "--jobs", "1", "--log", os.path.join(folder, "fill.log")] + options.fill_option
    if keepout != "none":
        fill += ["--def", options.def_path, "--map", options.map] + lefs
        for item in keepout.split(";"):
            fill += ["--clock-keepout", item]
    if not os.path.isfile(gds):
        say(f"{name}: fill")
        run(fill, os.path.join(folder, "fill.out"))
    if not os.path.isfile(layout):
        say(f"{name}: layout with the fill net")
        run([sys.executable, os.path.join(HERE, "fill_def.py"), options.def_path, gds, layout] + lefs,
            os.path.join(folder, "fill_def.out"))
    say(f"{name}: extraction")
    text = run([sys.executable, os.path.join(HERE, "fill_caps.py"), layout, "--rules", options.extraction_rules,
                "--clock-def", options.def_path, "--spef", spef] + lefs, os.path.join(folder, "caps.out"))
    caps = {}
    for line in text.splitlines():
        match = re.match(r"^caps (\S+) (\d+) ([0-9.]+)$", line)
        if match:
            caps[match.group(1)] = float(match.group(3))
    densities = {}
    with open(os.path.join(folder, "fill.log")) as handle:
        for line in handle:
            match = re.match(r"^fill: +[0-9.]+ s  ((?:Top)?Metal\d) +\d+ +\d+ +[0-9.]+% +([0-9.]+)%", line)
            if match:
                densities[match.group(1)] = float(match.group(2))
    if "clock" not in caps or "all" not in caps:
        raise Failed(f"{name}: no capacitance sums in {folder}/caps.out")
    say(f"{name}: clock nets {caps['clock']:.3f} pF, all nets {caps['all']:.3f} pF")
    return name, keepout, caps, densities


def main():
    parser = argparse.ArgumentParser(description="Fill a layout with several clock-net keep-outs and extract each.")
    parser.add_argument("gds", help="unfilled GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--map", required=True, help="layer map of the DEF")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values")
    parser.add_argument("--extraction-rules", required=True)
    parser.add_argument("--keepout", action="append", required=True, metavar="SAME,ADJACENT",
                        help="clock-net keep-out to try, as the fill script takes it, with ';' between layers; "
                             "'none' fills as the rule allows")
    parser.add_argument("--fill-option", action="append", default=[], help="further option of the fill script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="variants at once, one thread each")
    options = parser.parse_args()
    options.fill_option = [item for option in options.fill_option for item in option.split()]
    os.makedirs(options.work, exist_ok=True)
    unfilled = os.path.join(options.work, "unfilled.spef")
    try:
        names = {keepout: "keepout_" + re.sub(r"[^A-Za-z0-9.]+", "_", keepout) for keepout in options.keepout}
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            base = pool.submit(run, [sys.executable, os.path.join(HERE, "fill_caps.py"), options.def_path,
                                     "--rules", options.extraction_rules, "--spef", unfilled] +
                               [argument for lef in options.lef for argument in ("--lef", lef)],
                               os.path.join(options.work, "unfilled.out"))
            futures = [pool.submit(variant, options, names[keepout], keepout) for keepout in options.keepout]
            text = base.result()
            results = [future.result() for future in futures]
        before = {}
        for line in text.splitlines():
            match = re.match(r"^caps (\S+) (\d+) ([0-9.]+)$", line)
            if match:
                before[match.group(1)] = float(match.group(3))
        layers = sorted({layer for _, _, _, densities in results for layer in densities})
        table = os.path.join(options.work, "sweep.tsv")
        with open(table, "w") as handle:
            handle.write("keepout\tclock_pF\tclock_change_pct\tother_pF\tother_change_pct\t" +
                         "\t".join(f"{layer}_pct" for layer in layers) + "\n")
            handle.write(f"unfilled\t{before['clock']:.3f}\t0.0\t{before['other']:.3f}\t0.0" +
                         "\t" * len(layers) + "\n")
            for name, keepout, caps, densities in results:
                handle.write("\t".join([keepout, f"{caps['clock']:.3f}",
                                        f"{100 * (caps['clock'] / before['clock'] - 1):.2f}",
                                        f"{caps['other']:.3f}", f"{100 * (caps['other'] / before['other'] - 1):.2f}"] +
                                       [f"{densities.get(layer, 0):.2f}" for layer in layers]) + "\n")
        with open(table) as handle:
            print(handle.read(), end="")
        say(f"wrote {table}")
    except Failed as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
