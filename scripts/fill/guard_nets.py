#!/usr/bin/env python3
# Nets of the paths near the setup limit

import argparse
import datetime
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import path_table as paths  # noqa: E402

LISTING = r"""
# List every net of the worst path into each end below the band
set listed [open listed.tsv w]
set ends 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $band] {
    incr ends
    set slack [sta::time_sta_ui [$end slack]]
    set endpoint [get_full_name [$end pin]]
    foreach pin [[$end path] pins] {
        set net [$pin net]
        if {$net ne "NULL" && $net ne ""} {
            puts $listed [join [list [get_full_name $net] $slack $endpoint] \t]
        }
    }
}
close $listed
puts "guard nets: $ends ends below $band ns"
"""


def say(message):
    stamp = datetime.datetime.now().strftime("%H:%M:%S")
    print(f"[{stamp}] guard nets: {message}", flush=True)


class Failed(Exception):
    pass


# Session of one sign-off timing folder
# It reads what sign-off's session of the functional mode at the slow corner read, its parasitics
# included, and sets the constraints up as path_table's sessions do.
def list_folder(folder, band, work, timeout):
    corner = paths.corner_folder(folder, "func", "slow")
    inputs = paths.session_inputs(os.path.join(corner, "sta.tcl"))
    period = paths.clock_periods(os.path.join(corner, "effective.sdc"))["core_clk"]
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    session = paths.SESSION[:paths.SESSION.index("# Note the clocks")]
    lines = [
        f"set libraries {{{paths.tcl_list(inputs['libs'])}}}",
        f"set database {paths.tcl_quote(inputs['odb'])}",
        f"set parasitics {paths.tcl_quote(inputs['spef'])}",
        f"set constraints {{{paths.tcl_list(inputs['sdc'])}}}",
        f"set variables {{{paths.tcl_list(inputs['vars'])}}}",
        f"set root {paths.tcl_quote(inputs['root'])}",
        f"set work {paths.tcl_quote(work)}",
        f"set band {band}",
    ]
    script = os.path.join(work, "guard.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n" + session + LISTING)
    environment = dict(os.environ, CORE_PERIOD=f"{period:g}")
    say(f"{folder}: session started in {work}")
    with open(os.path.join(work, "guard.log"), "w") as log:
        try:
            code = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                  cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except FileNotFoundError:
            raise Failed("openroad is not on PATH") from None
        except subprocess.TimeoutExpired:
            raise Failed(f"{folder}: session timed out after {timeout} s") from None
    with open(os.path.join(work, "guard.log")) as log:
        text = log.read()
    if code != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise Failed(f"{folder}: session failed (exit {code}), see {work}/guard.log")
    match = re.search(r"^guard nets: (\d+) ends below", text, re.M)
    if not match:
        raise Failed(f"{folder}: the session did not finish, see {work}/guard.log")
    nets = {}
    with open(os.path.join(work, "listed.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failed(f"{work}/listed.tsv: unparsed line '{line.strip()}'")
            net, slack = fields[0], float(fields[1])
            nets[net] = min(slack, nets.get(net, slack))
    say(f"{folder}: {match.group(1)} ends below {band} ns, {len(nets)} nets")
    return int(match.group(1)), nets


def main():
    parser = argparse.ArgumentParser(description="List the nets of the paths whose setup slack is below a band.")
    parser.add_argument("folders", nargs="+", help="sign-off timing folders of one layout")
    parser.add_argument("--band", type=float, required=True, help="setup slack in ns below which a path is listed")
    parser.add_argument("--out", required=True, help="net list to write")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--note", default="", help="line on the layout and fill that the folders timed")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    try:
        listed = {}
        counts = []
        for number, folder in enumerate(options.folders):
            ends, nets = list_folder(os.path.abspath(folder), options.band,
                                     os.path.abspath(os.path.join(options.work, str(number))), options.timeout)
            counts.append(f"{os.path.basename(os.path.normpath(folder))} {ends} ends")
            for net, slack in nets.items():
                listed[net] = min(slack, listed.get(net, slack))
        with open(options.out, "w") as handle:
            handle.write("# Nets of the worst path into each end with setup slack below "
                         f"{options.band} ns at the slow corner, functional mode\n")
            handle.write("# Generated by scripts/fill/guard_nets.py from the sign-off timing of: "
                         + ", ".join(counts) + "\n")
            if options.note:
                handle.write(f"# {options.note}\n")
            handle.write("# net, least slack of a listed path through it (ns)\n")
            for net, slack in sorted(listed.items(), key=lambda item: (item[1], item[0])):
                handle.write(f"{net} {slack:.4f}\n")
        say(f"wrote {len(listed)} nets to {options.out}")
    except (Failed, paths.Unreadable) as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
