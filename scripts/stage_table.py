#!/usr/bin/env python3
# ===========================================================================
# stage_table.py  Slack of each layout stage against sign-off
# ===========================================================================

"""Usage: stage_table.py --flow DIR --backend DIR --report report.json [--out FILE]"""

import argparse
import json
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+\.\d+)"
LINE = re.compile(rf"(?<!hold )wns {NUMBER} ns, tns {NUMBER} ns, hold wns {NUMBER} ns(?:, tns {NUMBER} ns)?")

# stage, log, the line's prefix
STAGES = [
    ("placement", "flow", "place_detail.log", "place_detail: after setup repair"),
    ("tree, before repair", "backend", "cts_repair.log", "cts_repair: with the tree:"),
    ("tree, after repair", "backend", "cts_repair.log", "cts_repair: after repair:"),
    ("global route", "backend", "route_global.log", "route_global: repaired:"),
    ("detailed route", "backend", "route_detail.log", "route_detail: routed, extracted:"),
    ("routed ECO", "backend", "route_eco.log", "route_eco: routed, after:"),
]


def stage_figures(folder, log, prefix):
    path = folder / log
    if not path.is_file():
        sys.exit(f"stage_table: no log {path}")
    found = [line for line in path.read_text(errors="replace").splitlines() if line.startswith(prefix) and " wns " in line]
    if len(found) != 1:
        sys.exit(f"stage_table: {path} has {len(found)} slack lines starting '{prefix}', not one")
    match = LINE.search(found[0])
    if not match:
        sys.exit(f"stage_table: cannot read the slacks of '{found[0]}'")
    setup, tns, hold = (float(value) for value in match.groups()[:3])
    return setup, tns, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, type=Path)
    parser.add_argument("--backend", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--out", type=Path)
    options = parser.parse_args()

    rows = []
    for name, kind, log, prefix in STAGES:
        folder = options.flow if kind == "flow" else options.backend
        rows.append((name,) + stage_figures(folder, log, prefix))

    if not options.report.is_file():
        sys.exit(f"stage_table: no sign-off report {options.report}")
    figures = json.loads(options.report.read_text()).get("figures", {})
    for key in ("setup_slack_ns", "hold_slack_ns"):
        if not isinstance(figures.get(key), (int, float)):
            sys.exit(f"stage_table: the sign-off report has no figure {key}")
    setup = figures["setup_slack_ns"]
    if setup < 0:
        sys.exit("stage_table: sign-off's setup slack is negative and its report gives no total")
    rows.append(("sign-off", setup, 0.0, figures["hold_slack_ns"]))

    lines = [
        "Worst setup slack, total negative setup slack and worst hold slack of each stage, in ns: the flow's own",
        "timing at the slow corner (hold at the fast corner from the tree on), and sign-off's worst over its",
        "corners and modes.",
        "",
        "======================  ==========  ==========  ==========",
        "Stage                   Setup WNS   Setup TNS   Hold WNS",
        "======================  ==========  ==========  ==========",
    ]
    for name, setup, tns, hold in rows:
        lines.append(f"{name:<22}  {setup:+10.3f}  {tns:+10.3f}  {hold:+10.3f}")
    lines.append("======================  ==========  ==========  ==========")
    placement, before = rows[0][1], rows[1][1]
    lines.append("")
    lines.append(f"Tree stage before repair less placement: {before - placement:+.3f} ns of setup.")
    text = "\n".join(lines) + "\n"
    if options.out:
        options.out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
