#!/usr/bin/env python3
# ============================================================================
# gatesim_times.py
# Wall time of every gate-level run of a sign-off run against its time-out
# ============================================================================
#
# The sign-off command runs every bench run on the synthesized and on the
# final netlist, from three random starts and from all ones, and stops a run
# that has no verdict after its time-out: 20 minutes for a final-netlist run
# as the command reports it, times the configuration's patience. The same
# limit is applied here to the synthesized-netlist runs, which are the faster
# ones. This check reads the Verilator report line of every run's log and
# fails when a run is missing, its log has no report line, or it took more
# than 1/MIN_MARGIN of its limit, so that a release's verdict does not turn
# on the speed of the machine.

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

NETLISTS = ("synth", "final")
STARTS = ("seed1", "seed2", "seed3", "ones")
REPORT = re.compile(
    r"^- Verilator: \$finish at (?P<at>\S+); walltime (?P<wall>[0-9.]+) s; "
    r"speed (?P<speed>[0-9.]+) (?P<unit>[munp]?s)/s\s*$", re.MULTILINE)
SECONDS = {"s": 1e6, "ms": 1e3, "us": 1.0, "ns": 1e-3, "ps": 1e-6}


class CheckError(Exception):
    pass


def run_names(config):
    """Bench run names of a level, as the command names them."""
    settings = tomllib.loads(config.read_text())
    design = Path(settings["design"])
    if not design.is_file():
        raise CheckError(f"{config}: design file {design} not found")
    bench = json.loads(design.read_text()).get("bench") or {}
    plusargs = bench.get("plusargs")
    if not plusargs:
        raise CheckError(f"{design}: no bench plusargs")
    names = [",".join(arg.lstrip("+") for arg in entry.split()) for entry in plusargs]
    return names, float(settings.get("patience", 1))


def read_run(log):
    """(simulated us, wall s) of one run's log."""
    if not log.is_file():
        raise CheckError(f"no log {log}")
    match = REPORT.search(log.read_text(errors="replace"))
    if not match:
        raise CheckError(f"{log}: no Verilator report line")
    wall = float(match["wall"])
    simulated_us = wall * float(match["speed"]) * SECONDS[match["unit"]]
    return simulated_us, wall


def level_rows(level, config, folder, base_limit):
    names, patience = run_names(config)
    limit = base_limit * patience
    rows = []
    for netlist in NETLISTS:
        for name in names:
            for start in STARTS:
                log = folder / netlist / f"run.{name}.{start}.log"
                simulated_us, wall = read_run(log)
                rows.append((level, netlist, f"{name}.{start}", simulated_us, wall, limit))
    return rows, patience


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "CONFIG", "GATESIM_DIR"),
                        help="a level, its sign-off configuration and the gatesim folder of its run")
    parser.add_argument("--base-limit", type=float, default=1200.0,
                        help="time-out of one run before patience, in seconds")
    parser.add_argument("--min-margin", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"gate-level run times against their limits (at least {args.min_margin:g} times)"]
    heading = [f"{'level':<9} {'netlist':<7} {'run':<28} {'sim us':>8} {'wall s':>8} "
               f"{'limit s':>8} {'margin':>7}"]
    worst = None
    table = []
    try:
        for level, config, folder in args.level:
            rows, patience = level_rows(level, Path(config), Path(folder), args.base_limit)
            lines.append(f"{level}: patience {patience:g}, limit {args.base_limit * patience:.0f} s a run")
            for row in rows:
                level_name, netlist, run, simulated_us, wall, limit = row
                margin = limit / wall if wall > 0 else float("inf")
                table.append(f"{level_name:<9} {netlist:<7} {run:<28} {simulated_us:8.1f} "
                             f"{wall:8.1f} {limit:8.0f} {margin:7.2f}")
                if worst is None or margin < worst[0]:
                    worst = (margin, f"{level_name} {netlist} {run}", wall, limit)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        lines += heading + table
        lines.append(f"FAIL gatesim_times: {error}")
        out.write_text("\n".join(lines) + "\n")
        print(lines[-1])
        return 1

    lines += heading + table
    margin, run, wall, limit = worst
    verdict = "PASS" if margin >= args.min_margin else "FAIL"
    lines.append(f"{verdict} gatesim_times: slowest run {run}, {wall:.1f} s of {limit:.0f} s, "
                 f"margin {margin:.2f} (at least {args.min_margin:g})")
    out.write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
