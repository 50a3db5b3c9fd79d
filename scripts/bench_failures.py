# ===========================================================================
# bench_failures.py  Bench runs that caught a planted fault
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# testbench messages that compare a record or a counter with the model
RECORD = r"[0-9a-fx]{16} \(row \d+, column \d+, net \d+, background \d+\)"
MISMATCH = re.compile(rf"^BENCH FAIL \S+: (record {RECORD} received, expected {RECORD}"
                      rf"|record \d+ is {RECORD}, the model gives {RECORD}"
                      rf"|unexpected record {RECORD}|\d+ expected records missing, first {RECORD}"
                      rf"|record {RECORD} out of raster order after \(\d+, \d+\)"
                      rf"|record {RECORD} outside the centers|records per half differ from the model's"
                      rf"|(PEAK|OVERFLOW|FRAME_ERROR)_COUNT \d+,? .*expected \d+"
                      rf"|read of counter [0-9a-f]{{2}} returned \d+, expected \d+ to \d+)")

MUST_FAIL = re.compile(r"^Runs that must fail: (.+)$")


def first_failure(log):
    if not log.is_file():
        return None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("BENCH FAIL "):
            return line
    return None


def check_items(report, check):
    items = report.get("checks", {}).get(check, {}).get("items", [])
    return {item["name"]: item["status"] for item in items}


def runs_that_must_fail(patch):
    # the header line before the first diff line
    for line in patch.read_text().splitlines():
        if line.startswith("--- "):
            break
        match = MUST_FAIL.match(line)
        if match:
            return match[1].replace(",", " ").split()
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check that a bench run with a planted fault failed on records "
                                                 "or counters in the runs that its patch names.")
    parser.add_argument("out", help="--out folder of the sign-off run")
    parser.add_argument("--patch", required=True, help="the fault's patch, whose header names the runs that must fail")
    parser.add_argument("--reference", required=True, help="--out folder of the bench on the unchanged RTL")
    arguments = parser.parse_args(argv)
    out = Path(arguments.out)
    problems = []

    required = runs_that_must_fail(Path(arguments.patch))
    if not required:
        problems.append(f"{arguments.patch} has no line 'Runs that must fail: ...' before its diff")
        required = []

    report_path = out / "report.json"
    report = json.loads(report_path.read_text()) if report_path.is_file() else {}
    if not report:
        problems.append(f"no report in {out}")
    checks = report.get("checks", {})
    if report and report.get("verdict") != "FAIL":
        problems.append(f"verdict '{report.get('verdict')}', not FAIL")

    # the design check must judge the copy as it judges the unchanged RTL
    reference_path = Path(arguments.reference) / "report.json"
    reference = json.loads(reference_path.read_text()) if reference_path.is_file() else {}
    expected_items = check_items(reference, "design")
    design = check_items(report, "design")
    if not expected_items:
        problems.append(f"no design check in {reference_path}")
    elif design != expected_items:
        differing = sorted(name for name in expected_items.keys() | design.keys()
                           if expected_items.get(name) != design.get(name))
        problems.append(f"the design check differs from the unchanged RTL's in {', '.join(differing)}")
    clean_runs = {name: status for name, status in check_items(reference, "bench").items() if name.startswith("run/")}
    if not clean_runs:
        problems.append(f"no bench run in {reference_path}")

    bench = checks.get("bench")
    if bench is None:
        problems.append("no bench check in the report")
        bench = {"items": []}
    elif bench.get("status") != "fail":
        problems.append(f"bench check '{bench.get('status')}', not fail")

    # one line a run, with the first failure of each failed run
    runs = [item for item in bench.get("items", []) if item["name"].startswith("run/")]
    names = [item["name"].split("=", 1)[-1] for item in runs]
    caught = []
    if not runs:
        problems.append("no bench run in the report")
    for test, item in zip(names, runs):
        if item["status"] == "pass":
            print(f"{test:<14} passed")
            continue
        line = first_failure(out / "bench" / f"run.{item['name'][4:]}.log")
        print(f"{test:<14} {item['status']:<6} {line if line else item.get('text', '')}")
        if clean_runs and clean_runs.get(item["name"]) != "pass":
            print(f"{test:<14} not counted, it did not pass on the unchanged RTL")
        elif line and MISMATCH.match(line):
            caught.append(test)
        else:
            problems.append(f"run {test} failed without a record or counter mismatch")

    for test in required:
        if test not in names:
            problems.append(f"run {test}, which must fail, is not in the bench")
        elif clean_runs and clean_runs.get(f"run/test={test}") != "pass":
            problems.append(f"run {test}, which must fail, did not pass on the unchanged RTL")
        elif test not in caught:
            problems.append(f"run {test} must fail on a record or counter mismatch and did not")

    print(f"caught by {len(caught)} of {len(runs)} runs: {' '.join(caught) if caught else 'none'}")
    print(f"must fail: {' '.join(required) if required else 'none named'}")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
