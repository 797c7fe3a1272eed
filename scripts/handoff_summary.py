#!/usr/bin/env python3
"""Sign-off results of one revision, written beside its hand-off views by make signoff.

Reads the sign-off report, the own checks' logs, the pin comparison and the read-back log. Exits 1 if any
of them is missing, unreadable or failed, so the summary never stands in for a result that wasn't made.
"""
import json
import pathlib
import subprocess
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "cell_area_um2", "die_area_um2", "synth_cells"]
OWN_CHECKS = ["scan", "x", "slvt", "gated", "idle", "floorplan", "skew"]


def main():
    revision = sys.argv[1]
    problems = []
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    print(f"Sign-off results of tbs_{revision} at commit {commit or 'unknown'}")
    print()

    # Sign-off report
    report_path = pathlib.Path(f"build/signoff/tbs_{revision}/report.json")
    try:
        report = json.loads(report_path.read_text())
        print(f"sign-off verdict: {report['verdict']}")
        failed = [name for name, check in report["checks"].items() if check["status"] == "fail"]
        passed = [name for name, check in report["checks"].items() if check["status"] == "pass"]
        print(f"  {len(passed)} checks passed, failed: {', '.join(failed) or 'none'}")
        for name in FIGURES:
            print(f"  {name} = {report['figures'][name]}")
        if report["verdict"] != "PASS":
            problems.append(f"sign-off verdict {report['verdict']}")
    except (OSError, KeyError, ValueError) as error:
        problems.append(f"no sign-off report ({error})")
    print()

    # Own checks
    print("own checks:")
    for check in OWN_CHECKS:
        log = pathlib.Path(f"build/{revision}/checks/logs/check-{check}-{revision}.log")
        try:
            lines = log.read_text().splitlines()
        except OSError:
            problems.append(f"no log of check-{check}")
            continue
        results = [line for line in lines if line.startswith(("pass ", "PASS ", "FAIL ", "skew "))]
        summary = [line for line in lines if line.endswith(" failed") and line.split()[0].isdigit()]
        if not results or not summary:
            problems.append(f"check-{check} left no result")
            continue
        if summary[-1].split()[-2] != "0":
            problems.append(f"check-{check}: {summary[-1]}")
        if check == "scan":
            print(f"  scan shift: {summary[-1]}")
        else:
            for line in results:
                print(f"  {line}")
    print()

    # Pin comparison: the final's against the base, or an ECO level's against the base
    pin_reports = {"final_eco1": "build/handoff/pin_compare_eco1.rpt", "final_eco2": "build/handoff/pin_compare_eco2.rpt"}
    pin_report = pin_reports.get(revision, "build/handoff/pin_compare.rpt")
    try:
        lines = pathlib.Path(pin_report).read_text().splitlines()
        verdicts = [line for line in lines if line.startswith("verdict: ")]
        print(f"pin comparison: {verdicts[-1] if verdicts else 'no verdict'}")
        if not verdicts or not verdicts[-1].startswith("verdict: PASS"):
            problems.append("pin comparison did not pass")
    except OSError:
        problems.append("no pin comparison report")

    # Read-back of the views, one verdict a corner
    try:
        lines = pathlib.Path(f"build/{revision}/handoff/readback.log").read_text().splitlines()
        verdicts = [line for line in lines if line.startswith(("pass readback ", "FAIL readback "))]
        for line in verdicts:
            print(f"read-back: {line}")
        if not verdicts or any(line.startswith("FAIL") for line in verdicts):
            problems.append("read-back did not pass at every corner")
    except OSError:
        problems.append("no read-back log")
    print()
    for problem in problems:
        print(f"FAIL {problem}")
    print("summary: " + ("complete, every part passed" if not problems else f"{len(problems)} problems"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
