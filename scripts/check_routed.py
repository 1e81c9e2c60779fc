#!/usr/bin/env python3
"""Fail on a router DRC violation or a negative slack that the pending list doesn't name.

The figures are the flow's own final report, so their rows carry keys of
this check (routed-slack-LEVEL, routed-drc-LEVEL), apart from sign-off's
LEVEL:slack and LEVEL:routing.
"""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def stage_figures(report):
    figures = {}
    patterns = {
        "setup": r"^worst slack max (-?[\d.]+)$",
        "hold": r"^worst slack min (-?[\d.]+)$",
    }
    text = report.read_text()
    for name, pattern in patterns.items():
        found = re.findall(pattern, text, re.M)
        if not found:
            raise ValueError(f"{report}: no line for the worst {name} slack")
        figures[name] = float(found[-1])
    return figures


def drc_count(report):
    # The router's report lists each violation as a block that starts with
    # "violation type:"; an empty file means a clean route.
    text = report.read_text()
    return len(re.findall(r"^\s*violation type:", text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    final = Path(args.build) / args.level / "final"
    pending = pending_keys(args.pending)
    failures = []

    try:
        figures = stage_figures(final / "final.rpt")
    except (OSError, ValueError) as error:
        print(f"routed check {args.level}: FAIL, {error}")
        return 1

    drc_reports = [final / "route_drc.rpt"] if (final / "route_drc.rpt").exists() else []
    drc_reports = drc_reports or [Path(args.build) / args.level / "route" / "route_drc.rpt"]
    if not drc_reports[0].exists():
        print(f"routed check {args.level}: FAIL, no router DRC report {drc_reports[0]}")
        return 1
    violations = drc_count(drc_reports[0])

    print(f"routed check {args.level}: setup {figures['setup']:+.1f} ps, hold {figures['hold']:+.1f} ps, "
          f"router DRC violations {violations} ({drc_reports[0]})")
    if figures["setup"] < 0 or figures["hold"] < 0:
        if f"routed-slack-{args.level}" not in pending:
            failures.append("negative slack, and the pending list has no row for it")
    if violations and f"routed-drc-{args.level}" not in pending:
        failures.append(f"{violations} router DRC violations, and the pending list has no row for them")

    for failure in failures:
        print(f"routed check {args.level}: FAIL, {failure}")
    if not failures:
        print(f"routed check {args.level}: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
