#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop of both levels, summed per rail
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
ITEM_TEXT = re.compile(r"^(?P<pct>[0-9.]+) % \(at most [0-9.]+\), (?P<mv>[0-9.]+) mV\b")
LOG_SUPPLY = re.compile(r"^Supply voltage\s*:\s*(?P<volts>\S+) V", re.MULTILINE)
LOG_DROP = re.compile(r"^Worstcase IR drop\s*:\s*(?P<volts>\S+) V", re.MULTILINE)


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading a sign-off result
# ----------------------------------------------------------------------------

def from_report(path):
    """Drop per rail from report.json, as {rail: (mv, pct)}."""
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{path} has no ir check")
    figures = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise Missing(f"{path}: item {name} not read: {item.get('text', '')!r}")
        figures[name[len("drop/"):]] = (float(match["mv"]), float(match["pct"]))
    return figures


def from_logs(folder):
    """Drop per rail from the ir/RAIL.log files, as {rail: (mv, pct)}."""
    # The ground log gives its supply as 0 V, so both rails take the
    # supply of the power log.
    power_log = folder / "VDD.log"
    supply = LOG_SUPPLY.search(power_log.read_text()) if power_log.is_file() else None
    if not supply or float(supply["volts"]) <= 0.0:
        raise Missing(f"no supply voltage in {power_log}")
    supply_mv = 1000.0 * float(supply["volts"])
    figures = {}
    for rail in RAILS:
        log = folder / f"{rail}.log"
        if not log.is_file():
            continue
        drop = LOG_DROP.search(log.read_text())
        if not drop:
            raise Missing(f"{log}: no worst-case drop line")
        mv = 1000.0 * float(drop["volts"])
        figures[rail] = (mv, 100.0 * mv / supply_mv)
    return figures


def read_level(result):
    result = Path(result)
    report = result / "report.json"
    if report.is_file():
        figures = from_report(report)
        source = report
    elif (result / "ir").is_dir():
        figures = from_logs(result / "ir")
        source = result / "ir"
    else:
        raise Missing(f"no report.json or ir folder in {result}")
    for rail in RAILS:
        if rail not in figures:
            raise Missing(f"no {rail} figure in {source}")
        mv, pct = figures[rail]
        if pct <= 0.0 or mv <= 0.0:
            raise Missing(f"{rail} figure in {source} is not above zero ({mv} mV, {pct} %)")
    return source, figures


# ----------------------------------------------------------------------------
# Sum and limit
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of the levels per rail")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=RESULT",
                        help="a level and the folder that sign-off wrote for it")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    levels = []
    for entry in args.level:
        name, _, result = entry.partition("=")
        if not result:
            failures.append(f"level {entry!r} has no result folder")
            continue
        try:
            source, figures = read_level(result)
        except (Missing, OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
            continue
        levels.append((name, source, figures))

    # The supply follows from each figure's millivolts over its percentage,
    # which the two decimals of the millivolts leave about 0.1% uncertain.
    # The drops add only where every level sees the same supply.
    supplies = [mv / pct * 100.0 for _, _, figures in levels for mv, pct in figures.values()]
    supply = sum(supplies) / len(supplies) if supplies else 0.0
    if supplies and max(supplies) - min(supplies) > 0.01 * supply:
        failures.append(f"the levels give different supplies, {min(supplies):.1f} to {max(supplies):.1f} mV")

    lines.append(f"{'level':<10} {'VDD mV':>8} {'VDD %':>8} {'VSS mV':>8} {'VSS %':>8}  source")
    sums = {rail: [0.0, 0.0] for rail in RAILS}
    for name, source, figures in levels:
        cells = "".join(f" {figures[rail][0]:>8.2f} {figures[rail][1]:>8.3f}" for rail in RAILS)
        lines.append(f"{name:<10}{cells}  {source}")
        for rail in RAILS:
            sums[rail][0] += figures[rail][0]
            sums[rail][1] += figures[rail][1]

    summary = ""
    if not failures and not levels:
        failures.append("no level given")
    elif not failures:
        cells = "".join(f" {sums[rail][0]:>8.2f} {sums[rail][1]:>8.3f}" for rail in RAILS)
        lines.append(f"{'sum':<10}{cells}")
        limit_mv = supply * args.limit_pct / 100.0
        cells = "".join(f" {limit_mv:>8.2f} {args.limit_pct:>8.3f}" for rail in RAILS)
        lines.append(f"{'limit':<10}{cells}  of {supply:.1f} mV")
        shares = ", ".join(f"{rail} {sums[rail][1]:.3f} %" for rail in RAILS)
        over = [rail for rail in RAILS if sums[rail][1] > args.limit_pct]
        if over:
            failures.append(f"{shares} of {supply:.1f} mV, over {args.limit_pct} % at {' and '.join(over)}")
        summary = f"{shares} of {supply:.1f} mV (limit {args.limit_pct} %)"

    lines.append("")
    if failures:
        lines.append(f"FAIL ir_sum: {'; '.join(failures)}")
    else:
        lines.append(f"PASS ir_sum: {summary}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
