# ===========================================================================
# bench_failures.py  Bench runs that caught a planted fault
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# testbench messages that compare a received record with the model's
RECORD = r"[0-9a-fx]{16} \(row \d+, column \d+, net \d+, background \d+\)"
RECORD_MISMATCH = re.compile(rf"^BENCH FAIL \S+: (record {RECORD} received, expected {RECORD}"
                             rf"|record \d+ is {RECORD}, the model gives {RECORD}"
                             rf"|unexpected record {RECORD}|\d+ expected records missing, first {RECORD})")


def first_failure(log):
    if not log.is_file():
        return None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("BENCH FAIL "):
            return line
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check that a bench run with a planted fault failed on records.")
    parser.add_argument("out", help="--out folder of the sign-off run")
    arguments = parser.parse_args(argv)
    out = Path(arguments.out)

    report = json.loads((out / "report.json").read_text())
    checks = report.get("checks", {})
    problems = []
    if report.get("verdict") != "FAIL":
        problems.append(f"verdict '{report.get('verdict')}', not FAIL")
    if checks.get("design", {}).get("status") != "pass":
        problems.append("the design check did not pass, so the faulty copy was not the design under test")
    bench = checks.get("bench")
    if bench is None:
        problems.append("no bench check in the report")
        bench = {"items": []}

    # one line a run, with the first failure of each failed run
    runs = [item for item in bench.get("items", []) if item["name"].startswith("run/")]
    caught = []
    if not runs:
        problems.append("no bench run in the report")
    for item in runs:
        test = item["name"].split("=", 1)[-1]
        if item["status"] == "pass":
            print(f"{test:<14} passed")
            continue
        line = first_failure(out / "bench" / f"run.{item['name'][4:]}.log")
        print(f"{test:<14} {item['status']:<6} {line if line else item.get('text', '')}")
        if line and RECORD_MISMATCH.match(line):
            caught.append(test)
        else:
            problems.append(f"run {test} failed without a record mismatch")

    if not caught:
        problems.append("no run failed on a record mismatch")
    print(f"caught by {len(caught)} of {len(runs)} runs: {' '.join(caught) if caught else 'none'}")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
