#!/usr/bin/env python3
# ============================================================================
# check_route.py
# Routed-flow gate on the reports of one level
# ============================================================================

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_text(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    with open(path) as channel:
        return channel.read()


# Figure reports hold one "label  value" line each, as the flow writes them.
def read_figures(path):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"^(.*\S)\s{2,}(\S+)$", line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
        figures[match.group(1)] = match.group(2)
    return figures


def figure(figures, label, path, kind=float):
    if label not in figures:
        raise ReportError(f"{path}: no field '{label}'")
    try:
        return kind(figures[label])
    except ValueError:
        raise ReportError(f"{path}: field '{label}' is not a number: {figures[label]}")


# The router writes one marker per "violation type" line. Text without
# any marker is a form that this reader does not know.
def count_markers(path):
    text = read_text(path)
    count = len(re.findall(r"^\s*violation type", text, re.M))
    if count == 0 and text.strip():
        raise ReportError(f"{path}: text but no marker read")
    return count


# Worst slack of a path report in ps, from its "slack (MET)" and
# "slack (VIOLATED)" lines
def worst_path_slack(path):
    text = read_text(path)
    slacks = [float(value) for value in
              re.findall(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
    if not slacks:
        raise ReportError(f"{path}: no slack line")
    return min(slacks)


# ----------------------------------------------------------------------------
# Pending entries
# ----------------------------------------------------------------------------

# Two columns: the key, then the reason with its figure. The gate's keys are
# route_drc_LEVEL, route_setup_LEVEL and route_hold_LEVEL, each covering
# both corners, and other keys are left alone.
def read_pending(path):
    entries = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise ReportError(f"{path}:{number}: no reason beside key {parts[0]}")
        entries[parts[0]] = parts[1].strip()
    return entries


def quotes(reason, value):
    return re.search(r"(?<![\w.-])" + re.escape(value) + r"(?![\w.])", reason) is not None


# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

def gather(level, reports):
    route_path = os.path.join(reports, "route.rpt")
    fast_path = os.path.join(reports, "route_fast.rpt")
    detail_path = os.path.join(reports, "detail_route.rpt")
    finish_path = os.path.join(reports, "finish.rpt")
    route = read_figures(route_path)
    fast = read_figures(fast_path)
    detail = read_figures(detail_path)
    finish = read_figures(finish_path)

    design = route.get("design")
    if design != level:
        raise ReportError(f"{route_path}: design is {design}, not {level}")

    # The route report stage runs after finish, and the fast corner before
    # the slow one writes the summary, so older files come from another run.
    written = [os.path.join(reports, f"route_{corner}_{kind}.rpt")
               for corner in CORNERS for kind in ("paths", "hold", "drv", "skew")]
    for path in written + [fast_path]:
        read_text(path)
        if os.path.getmtime(path) < os.path.getmtime(finish_path):
            raise ReportError(f"{path} is older than {finish_path}")
    if os.path.getmtime(route_path) < os.path.getmtime(fast_path):
        raise ReportError(f"{route_path} is older than {fast_path}")

    checks = []

    # Router DRC after detailed routing and after fill
    drc_routed = figure(route, "router drc markers", route_path, int)
    drc_filled = figure(route, "router drc markers (fill)", route_path, int)
    markers_routed = count_markers(os.path.join(reports, "detail_route_drc.rpt"))
    markers_filled = count_markers(os.path.join(reports, "finish_drc.rpt"))
    for label, summary, stage, markers in (
            ("routed", drc_routed, figure(detail, "router drc markers", detail_path, int), markers_routed),
            ("filled", drc_filled, figure(finish, "router drc markers", finish_path, int), markers_filled)):
        if not summary == stage == markers:
            raise ReportError(f"router drc markers ({label}) disagree: summary {summary}, "
                              f"stage report {stage}, marker file {markers}")
        checks.append(("route_drc", label, summary, str(summary), summary == 0))

    # Setup and hold at both corners, summary against the path reports
    slack = {
        ("setup", "slow"): figure(route, "setup wns ps (slow)", route_path),
        ("setup", "fast"): figure(fast, "setup wns ps", fast_path),
        ("hold", "slow"): figure(route, "hold wns ps (slow)", route_path),
        ("hold", "fast"): figure(route, "hold wns ps (fast)", route_path),
    }
    if abs(figure(fast, "hold wns ps", fast_path) - slack[("hold", "fast")]) > 0.05:
        raise ReportError(f"fast hold slack of {fast_path} and {route_path} disagree")
    for (side, corner), value in slack.items():
        kind = "paths" if side == "setup" else "hold"
        path = os.path.join(reports, f"route_{corner}_{kind}.rpt")
        worst = worst_path_slack(path)
        if abs(worst - value) > 0.06:
            raise ReportError(f"{side} slack at {corner}: summary {value:.1f} ps, {path} {worst:.2f} ps")
        checks.append((f"route_{side}", corner, value, f"{value:.1f}", value >= 0.0))

    info = [(label, route[label]) for label in
            ("overflow markers", "antenna violations", "clock layer check") if label in route]
    return checks, info


def main():
    parser = argparse.ArgumentParser(
        description="Fail on router DRC markers or negative slack in the routed reports of a level.",
        epilog="A miss passes when the pending file has the key route_drc_LEVEL, route_setup_LEVEL "
               "or route_hold_LEVEL and its reason quotes the worst figure as this gate prints it "
               "(ndt_top:route_setup  setup WNS -12.3 ps at the slow corner, ...).")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, help="reports folder of the level")
    parser.add_argument("--pending", required=True, help="two-column file of known misses")
    args = parser.parse_args()

    try:
        checks, info = gather(args.level, args.reports)
        pending = read_pending(args.pending)
    except ReportError as error:
        print(f"FAIL route_gate {args.level}: {error}")
        return 1

    # A miss passes only under a pending entry that quotes its worst figure,
    # so that a figure that moves brings the entry up again.
    print(f"{'check':<12} {'where':<8} {'figure':>10}  verdict")
    failures = []
    misses = {}
    for key, where, value, text, met in checks:
        print(f"{key:<12} {where:<8} {text:>10}  {'met' if met else 'MISSED'}")
        if not met:
            worst = misses.get(key)
            if worst is None or value < worst[0]:
                misses[key] = (value, text)
    for label, value in info:
        print(f"{label:<21} {value:>10}  not gated")

    used = set()
    for key, (value, text) in misses.items():
        entry = f"{key}_{args.level}"
        reason = pending.get(entry)
        if reason is None:
            failures.append(f"{key} {text} with no entry {entry} in {args.pending}")
        elif not quotes(reason, text):
            failures.append(f"{key} {text}, but the entry {entry} quotes another figure: {reason}")
        else:
            used.add(entry)
            print(f"pending {entry}: {reason}")
    for entry in sorted(pending):
        if entry.startswith(f"{args.level}:route_") and entry not in used:
            print(f"note: pending {entry} covers no miss")

    if failures:
        for failure in failures:
            print(f"FAIL route_gate {args.level}: {failure}")
        return 1
    print(f"PASS route_gate {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
