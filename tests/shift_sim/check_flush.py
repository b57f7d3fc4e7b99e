# Scan flush check
# Usage: python3 check_flush.py TRACE STRUCTURE [REPORT]

import re
import sys

CHAINS = 16
MIN_WINDOW = 64


def read_trace(path):
    """Bits driven on scan_in and sampled on scan_out, a list per chain, cycle by cycle."""
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != CHAINS or len(fields[2]) != CHAINS:
                continue
            for k in range(CHAINS):
                inputs[k].append(fields[1][CHAINS - 1 - k])
                outputs[k].append(fields[2][CHAINS - 1 - k].lower())
    return inputs, outputs


def read_structure(path):
    """Chains traced through the netlist, and the count of scan flops on no chain."""
    chains = {}
    totals = {}
    with open(path) as structure:
        for line in structure:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                k = int(fields[1])
                reason = line.split("reason", 1)[1].strip().strip("{}")
                chains[k] = {
                    "status": fields[3],
                    "flops": int(fields[5]),
                    "latches": int(fields[7]),
                    "inverters": int(fields[9]),
                    "parity": int(fields[11]),
                    "reason": reason,
                    "order": [],
                }
            elif fields[0] == "stage":
                chains[int(fields[1])]["order"].append(fields[3])
            elif fields[0] == "scan_flops":
                totals = {"scan_flops": int(fields[1]), "off_chain": int(fields[3]), "on_two_chains": int(fields[5])}
    return chains, totals


def read_report(path):
    """Stage order of each chain as the flow's chain report lists it."""
    order = {k: [] for k in range(CHAINS)}
    pattern = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$")
    with open(path) as report:
        for line in report:
            match = pattern.match(line.strip())
            if match:
                order[int(match.group(1))].append(match.group(4))
    return order


def find_lag(inputs, outputs):
    """Every (lag, parity) for which scan_out repeats scan_in from the lag on."""
    count = len(inputs)
    found = []
    for lag in range(1, count - MIN_WINDOW + 1):
        for parity in (0, 1):
            if all(outputs[t] == str(int(inputs[t - lag]) ^ parity) for t in range(lag, count)):
                found.append((lag, parity))
    return found


def main():
    if len(sys.argv) not in (3, 4):
        print("check_flush: usage: check_flush.py TRACE STRUCTURE [REPORT]")
        return 1
    inputs, outputs = read_trace(sys.argv[1])
    chains, totals = read_structure(sys.argv[2])
    report = read_report(sys.argv[3]) if len(sys.argv) == 4 else None
    cycles = len(inputs[0])
    if cycles == 0 or len(chains) != CHAINS or not totals:
        print(f"check_flush: incomplete input ({cycles} cycles, {len(chains)} chains traced)")
        return 1
    print(f"check_flush: {cycles} shift cycles, {totals['scan_flops']} scan flops in the netlist")
    if report is None:
        print("check_flush: no chain report given, the stage order is not compared")

    # Compare each chain
    # A lockup latch is open while its clock is low, so it passes the bit launched on a rising edge
    # before the next rising edge and adds no cycle. The length found is the flop count alone.
    failures = 0
    print(f"{'chain':>5} {'found':>6} {'parity':>9} {'netlist':>8} {'latches':>7} {'report':>6} {'known':>6}  verdict")
    for k in range(CHAINS):
        chain = chains[k]
        problems = []
        lags = find_lag(inputs[k], outputs[k])
        unknown = [t for t, bit in enumerate(outputs[k]) if bit not in "01"]
        known_from = unknown[-1] + 1 if unknown else 0
        if len(lags) == 1:
            lag, parity = lags[0]
            if lag != chain["flops"]:
                problems.append(f"length {lag} against {chain['flops']} flops in the netlist")
            if parity != chain["parity"]:
                problems.append("inversion parity differs from the netlist")
            if known_from > lag:
                problems.append(f"X on scan_out until cycle {known_from}")
        else:
            lag, parity = None, None
            problems.append("scan_out never repeats scan_in" if not lags else f"{len(lags)} lags fit")
            if unknown and unknown[-1] >= min(chain["flops"], cycles - 1):
                problems.append(f"X on scan_out at cycle {unknown[-1]}")
        if chain["status"] != "ok":
            problems.append(f"netlist: {chain['reason']}")
        if 2 * chain["flops"] + MIN_WINDOW > cycles:
            problems.append(f"{cycles} cycles do not flush {chain['flops']} flops")
        if report is not None:
            listed = report[k]
            if lag is not None and lag != len(listed):
                problems.append(f"length {lag} against {len(listed)} in the report")
            if len(listed) != chain["flops"]:
                problems.append(f"netlist has {chain['flops']} flops against {len(listed)} in the report")
            elif listed != chain["order"]:
                stage = next(index for index, (a, b) in enumerate(zip(listed, chain["order"])) if a != b)
                problems.append(f"netlist order differs from the report at stage {stage} ({chain['order'][stage]} against {listed[stage]})")
        found = "-" if lag is None else str(lag)
        polarity = "-" if parity is None else ("inverted" if parity else "direct")
        listed_count = "-" if report is None else str(len(report[k]))
        verdict = "pass" if not problems else "FAIL: " + "; ".join(problems)
        print(f"{k:>5} {found:>6} {polarity:>9} {chain['flops']:>8} {chain['latches']:>7} {listed_count:>6} {known_from:>6}  {verdict}")
        failures += bool(problems)

    # Check that every scan flop is on one chain
    if totals["off_chain"] or totals["on_two_chains"]:
        print(f"check_flush: FAIL: {totals['off_chain']} scan flops on no chain, {totals['on_two_chains']} on two")
        failures += 1
    if report is not None and sum(len(order) for order in report.values()) != totals["scan_flops"]:
        print(f"check_flush: FAIL: the report lists {sum(len(order) for order in report.values())} flops")
        failures += 1

    if failures:
        print(f"check_flush: FAIL, {failures} failed")
        return 1
    print(f"check_flush: pass, {CHAINS} chains flushed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
