"""The one-point-a-bump drop beside the signed-off one

Reads the ir items of two signoff runs on the same database: the signed-off configuration (each bump fed
at the nodes of its own net's M9 straps under an assumed 25 um pad) and the one that
flow/one_point_sources.py writes (each bump fed at one node). It prints both drops for each net. The limit
is judged by signoff on the signed-off run; this script fails only when a run has no ir figure for a net.
"""

import argparse
import json
import re
import sys

NETS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)")


def drops(path, label):
    """{net: (percent, limit, mV, place, status)} from the ir items of a signoff report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_one_point: FAIL {label}: cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or "items" not in check:
        sys.exit(f"ir_one_point: FAIL {label}: {path} has no ir check (status: {report.get('verdict')})")
    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            sys.exit(f"ir_one_point: FAIL {label}: unparsed ir item {name}: {item.get('text')!r}")
        found[name[5:]] = (float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4),
                           item.get("status"))
    missing = [net for net in NETS if net not in found]
    if missing:
        sys.exit(f"ir_one_point: FAIL {label}: {path} has no drop for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signed-off", required=True, help="report.json of the whole signoff run")
    parser.add_argument("--one-point", required=True, help="report.json of the one-point-a-bump ir run")
    options = parser.parse_args()
    signed = drops(options.signed_off, "signed-off run")
    single = drops(options.one_point, "one-point run")
    print(f"{'net':5} {'fed under the pad':>30} {'one point a bump':>30}")
    for net in NETS:
        cells = []
        for figures in (signed[net], single[net]):
            percent, limit, millivolts, place, status = figures
            cells.append(f"{percent:.2f}% {millivolts:.1f} mV ({status}, {limit:g}%)")
        print(f"{net:5} {cells[0]:>30} {cells[1]:>30}")
        if signed[net][3] != single[net][3]:
            print(f"      worst place: {signed[net][3]} (under the pad), {single[net][3]} (one point)")
        else:
            print(f"      worst place: {signed[net][3]}")
    print("ir_one_point: reported, both runs give a drop for every net")


if __name__ == "__main__":
    main()
