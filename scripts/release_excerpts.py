#!/usr/bin/env python3
# ============================================================================
# release_excerpts.py
# Exit criteria of a release run, with excerpts
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("ndt_part", "ndt_top")
CLOCK_LAYERS = {"ndt_part": "M5 M6", "ndt_top": "M6 M7"}
MIN_POINTS_PER_KCYCLE = 750

CHECK_LINE = re.compile(r"^(PASS|FAIL|N/A)\s+\S+\s")
VERDICT_LINE = re.compile(r"^SIGNOFF (PASS|FAIL) (\S+):")
SETUP_ROW = re.compile(r"^(?P<limit>.+?)\s{2,}(?P<scope>\S.*?)\s{2,}(?P<kit>\S+(?: ps)?)"
                       r"\s+(?P<derived>\S+(?: ps)?)\s+(?P<verdict>\S+)$")
WORKLOAD = re.compile(r"^FIGURE points_per_kcycle (\d+)\s*$", re.MULTILINE)


class Unmet(Exception):
    pass


def read(path, what):
    if not path.is_file():
        raise Unmet(f"{what}: {path} is missing")
    return path.read_text()


# ----------------------------------------------------------------------------
# Sign-off verdicts
# ----------------------------------------------------------------------------

def signoff_excerpt(level, log):
    text = read(log, f"sign-off of {level}")
    lines = text.splitlines()
    verdicts = [VERDICT_LINE.match(line) for line in lines]
    verdicts = [match for match in verdicts if match]
    if len(verdicts) != 1:
        raise Unmet(f"sign-off of {level}: {len(verdicts)} verdict lines in {log}")
    if verdicts[0].group(2) != level:
        raise Unmet(f"sign-off of {level}: the verdict in {log} is for {verdicts[0].group(2)}")

    header = [line for line in lines if line.startswith("signoff ")][:1]
    checks = [line for line in lines if CHECK_LINE.match(line)]
    figures = [line for line in lines if line.startswith("figures:")]
    if not checks or not figures:
        raise Unmet(f"sign-off of {level}: no check or figure lines in {log}")

    # A check that does not apply is given by name only, since its reason
    # can name folders outside the checkout.
    body = ["{:<5} {}".format(*line.split()[:2]) if line.startswith("N/A") else line
            for line in lines if CHECK_LINE.match(line) or line.lstrip().startswith("note:")]
    excerpt = header + body + figures + [verdicts[0].string]
    failed = [line.split()[1] for line in checks if line.startswith("FAIL")]
    if verdicts[0].group(1) != "PASS":
        raise Unmet(f"sign-off of {level}: SIGNOFF FAIL ({', '.join(failed) or 'no failing check listed'})",
                    excerpt)
    return excerpt


# ----------------------------------------------------------------------------
# Automotive set-up report
# ----------------------------------------------------------------------------

def setup_excerpt(report):
    text = read(report, "set-up report")
    rows = []
    result = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("RESULT "):
            result = line.split()[1]
            continue
        match = SETUP_ROW.match(line)
        if not match:
            raise Unmet(f"set-up report: line {number} not read: {line.strip()}")
        rows.append(match)

    if result is None:
        raise Unmet("set-up report: no RESULT line")
    looser = [row for row in rows if row.group("verdict") not in ("tighter", "equal")]
    tally = {}
    for row in rows:
        tally[row.group("verdict")] = tally.get(row.group("verdict"), 0) + 1

    excerpt = [line for line in text.splitlines() if line.startswith("#")]
    excerpt += [row.string for row in rows if not row.group("limit").startswith(("default_max", "max_transition"))]
    excerpt += [row.string for row in rows if row.group("limit").startswith("max_transition clock")][:2]
    excerpt += [f"... {len(rows)} rows: " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(tally.items())),
                f"RESULT {result}"]
    if looser or result != "PASS":
        names = ", ".join(f"{row.group('limit').strip()} ({row.group('scope')})" for row in looser)
        raise Unmet(f"set-up report: RESULT {result}; not within the kit: {names or 'none listed'}", excerpt)
    return excerpt


# ----------------------------------------------------------------------------
# Clock layer reports
# ----------------------------------------------------------------------------

def layers_excerpt(level, report):
    text = read(report, f"clock layer report of {level}")
    lines = text.splitlines()
    allowed = [line.split()[2:] for line in lines if line.startswith("allowed layers")]
    if len(allowed) != 1:
        raise Unmet(f"clock layer report of {level}: no allowed layers line")
    if " ".join(allowed[0]) != CLOCK_LAYERS[level]:
        raise Unmet(f"clock layer report of {level}: allowed {' '.join(allowed[0])}, "
                    f"the level's layers are {CLOCK_LAYERS[level]}", lines)
    if not lines or not lines[-1].startswith("PASS clock_layers:"):
        raise Unmet(f"clock layer report of {level}: {lines[-1] if lines else 'empty'}", lines)
    return lines


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

def workload_excerpt(log):
    text = read(log, "workload run")
    figures = WORKLOAD.findall(text)
    if len(figures) != 1:
        raise Unmet(f"workload run: {len(figures)} points_per_kcycle figures in {log}")
    points = int(figures[0])
    line = f"FIGURE points_per_kcycle {points} (at least {MIN_POINTS_PER_KCYCLE})"
    if points < MIN_POINTS_PER_KCYCLE:
        raise Unmet(f"workload run: {points} points per 1000 cycles", [line])
    return [line]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run name and commit for the title")
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--signoff-log", type=Path, nargs=2, required=True, metavar=LEVELS)
    parser.add_argument("--setup-report", type=Path, required=True)
    parser.add_argument("--layer-report", type=Path, nargs=2, required=True, metavar=LEVELS)
    parser.add_argument("--workload-log", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    sections = []
    misses = []

    def section(title, produce, *inputs):
        try:
            body = produce(*inputs)
            verdict = "PASS"
        except Unmet as unmet:
            body = unmet.args[1] if len(unmet.args) > 1 else []
            verdict = "FAIL"
            misses.append(unmet.args[0])
        sections.append((f"{verdict} {title}", body))

    section("make signoff summary", lambda path: read(path, "summary").splitlines(), args.summary)
    for level, log in zip(LEVELS, args.signoff_log):
        section(f"sign-off verdict, {level}", signoff_excerpt, level, log)
    section("automotive set-up report", setup_excerpt, args.setup_report)
    for level, report in zip(LEVELS, args.layer_report):
        section(f"clock layer report, {level}", layers_excerpt, level, report)
    section("sustained workload, ndt_top bench", workload_excerpt, args.workload_log)

    out = [f"# generated by scripts/release_excerpts.py, do not edit",
           f"# {args.run}"]
    for title, body in sections:
        out += ["", f"== {title}"] + body
    out += ["", "RESULT " + ("PASS" if not misses else "FAIL")]
    args.out.write_text("\n".join(out) + "\n")

    for miss in misses:
        print(f"FAIL release_excerpts: {miss}")
    if misses:
        return 1
    print(f"PASS release_excerpts: four exit criteria met, excerpts in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
