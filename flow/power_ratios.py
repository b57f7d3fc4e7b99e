#!/usr/bin/env python3
"""Idle and capture power against the sustained search"""

import argparse
import json
import sys

LIMITS = {"idle": 12.0, "capture": 18.0}
FIGURES = ("power_mw", "macro_power_mw")


def say(text):
    print(f"power_ratios: {text}", flush=True)


def read_figures(path):
    """(power_mw, macro_power_mw, problems) of one sign-off power run."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, None, [f"cannot read {path}: {error}"]
    problems = []
    check = report.get("checks", {}).get("power")
    if check is None or "power" in report.get("not_run", []):
        problems.append("the power check did not run")
    elif check.get("status") != "pass":
        problems.append(f"the power check gave {check.get('status')}")

    # Take each figure from the run's figures, else from the power check's own
    values = []
    for name in FIGURES:
        value = report.get("figures", {}).get(name)
        if value is None and check is not None:
            value = check.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            problems.append(f"no {name}")
            value = None
        values.append(value)
    return values[0], values[1], problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="report.json of the idle power run")
    parser.add_argument("--capture", required=True, help="report.json of the live capture power run")
    parser.add_argument("--workload", required=True, help="report.json of the sustained search power run")
    options = parser.parse_args()

    # Read the three runs
    runs = {}
    failed = 0
    for name in ("workload", "idle", "capture"):
        path = getattr(options, name)
        say(f"reading {name} from {path}")
        total, macro, problems = read_figures(path)
        for problem in problems:
            say(f"FAIL {name}: {problem}")
        failed += bool(problems)
        cells = total - macro if total is not None and macro is not None else None
        runs[name] = (total, macro, cells)
    reference = runs["workload"][2]
    if reference is not None and reference <= 0:
        say(f"FAIL workload: standard-cell power is {reference:g} mW")
        failed += 1
        reference = None

    # Print the table
    # Standard-cell power leaves out the macros, whose power follows their access rate alone.
    say(f"{'run':<10}{'total mW':>10}{'macro mW':>10}{'cells mW':>10}{'share':>8}{'limit':>8}  verdict")
    for name in ("workload", "idle", "capture"):
        total, macro, cells = runs[name]
        figures = "".join(f"{value:>10.3f}" if value is not None else f"{'-':>10}" for value in (total, macro, cells))
        if name == "workload":
            say(f"{name:<10}{figures}{'100.0%' if reference else '-':>8}{'':>8}  reference")
            continue
        limit = LIMITS[name]
        if cells is None or reference is None:
            say(f"{name:<10}{figures}{'-':>8}{limit:>7.1f}%  FAIL, figure missing")
            failed += 1
            continue
        share = 100.0 * cells / reference
        met = share <= limit
        failed += not met
        say(f"{name:<10}{figures}{share:>7.1f}%{limit:>7.1f}%  {'pass' if met else 'FAIL'}")

    say(f"{'FAIL' if failed else 'PASS'}, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
