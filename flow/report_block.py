"""Block figures of a placed or routed database"""

import argparse
import math
import os
import re
import sys

import odb

ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
SLVT_LIMIT = 28.0
GATED_TARGET = 92.0
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAMES = re.compile(r"(TAPCELL|FILLER|FILL|DECAP)")
FILL_NAMES = re.compile(r"(FILLER|FILL|DECAP)")
FLOP_NAMES = re.compile(r"(DFF|SDF)")
LATCH_NAMES = re.compile(r"(DLL|DHL|DLH)")
GATE_NAMES = re.compile(r"ICG")
REPEATER_NAMES = re.compile(r"(BUF|INV|HB|CKINV|CKBUF)")


def say(text):
    print(f"report_block: {text}", flush=True)


def microns(value):
    return value / 1000.0


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or bool(PHYSICAL_NAMES.match(master.getName()))


def is_fill(master):
    return master.getType() == "CORE_SPACER" or bool(FILL_NAMES.match(master.getName()))


def clock_pin(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("CLK", "CK", "GATE", "G"):
            return iterm
    return None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_kind(net, cache):
    """What drives a clock net through buffers and inverters: 'gate', 'port', 'logic' or 'none'."""
    path = []
    kind = None
    for _ in range(256):
        if net is None:
            kind = "none"
            break
        if net.getId() in cache:
            kind = cache[net.getId()]
            break
        path.append(net.getId())
        driver = driver_of(net)
        if driver is None:
            kind = "port" if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()) else "none"
            break
        master = driver.getInst().getMaster()
        if GATE_NAMES.match(master.getName()):
            kind = "gate"
            break
        inputs = [iterm for iterm in driver.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        if not REPEATER_NAMES.match(master.getName()) or len(inputs) != 1:
            kind = "logic"
            break
        net = inputs[0].getNet()
    else:
        kind = "logic"
    for net_id in path:
        cache[net_id] = kind
    return kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("report", nargs="?", help="text report; default: next to the database")
    options = parser.parse_args()
    stem = os.path.splitext(options.database)[0]
    report_path = options.report or f"{stem}_block_report.txt"

    # Read the database
    say(f"reading {options.database}")
    if not os.path.isfile(options.database):
        say(f"FAIL {options.database} does not exist")
        sys.exit(1)
    database = odb.dbDatabase.create()
    try:
        loaded = odb.read_db(database, options.database)
    except Exception as error:
        loaded = None
        say(f"FAIL {error}")
    if loaded is None or database.getChip() is None or database.getChip().getBlock() is None:
        say(f"FAIL cannot read {options.database}")
        sys.exit(1)
    block = database.getChip().getBlock()
    rows = len(block.getRows())
    instances = list(block.getInsts())
    if rows == 0 or not instances:
        say(f"FAIL {options.database} has {rows} rows and {len(instances)} instances")
        sys.exit(1)

    # Count and measure the instances
    placed = 0
    logic = []
    cell_area = tap_area = macro_area = 0.0
    taps = fill = 0
    for inst in instances:
        if not inst.isPlaced():
            continue
        placed += 1
        master = inst.getMaster()
        area = microns(master.getWidth()) * microns(master.getHeight())
        if master.isBlock():
            macro_area += area
            continue
        if is_fill(master):
            fill += 1
        elif is_physical(master):
            taps += 1
            tap_area += area
        else:
            cell_area += area
            logic.append(inst)
    macros = sum(1 for inst in instances if inst.isPlaced() and inst.getMaster().isBlock())
    unplaced = len(instances) - placed
    say(f"{placed} placed instances, {unplaced} unplaced")

    # Measure the outline
    die, core = block.getDieArea(), block.getCoreArea()
    die_width, die_height = microns(die.dx()), microns(die.dy())
    aspect = die_width / die_height
    core_area = microns(core.dx()) * microns(core.dy())
    utilization = 100 * (cell_area + tap_area + macro_area) / core_area

    # Count the SLVT cells
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    slvt_share = 100.0 * slvt / len(logic) if logic else 0.0

    # Trace the clock pins of flops and latches
    # A flop counts as gated when the first cell behind its clock pin, looking through buffers and
    # inverters only, is a clock gate. A clock mux or any other logic in between counts as ungated.
    say("tracing clock pins")
    cache = {}
    flops = {"gate": 0, "port": 0, "logic": 0, "none": 0}
    latches = {"gate": 0, "port": 0, "logic": 0, "none": 0}
    gates = 0
    for inst in logic:
        name = inst.getMaster().getName()
        if GATE_NAMES.match(name):
            gates += 1
            continue
        tally = flops if FLOP_NAMES.match(name) else latches if LATCH_NAMES.match(name) else None
        if tally is None:
            continue
        pin = clock_pin(inst)
        tally[source_kind(pin.getNet() if pin else None, cache)] += 1
    flop_count = sum(flops.values())
    latch_count = sum(latches.values())
    gated_share = 100.0 * flops["gate"] / flop_count if flop_count else 0.0

    # Size the outline that the target utilization gives
    # This is the floorplan's sizing: a 2.16 um margin, 1.6:1, and a width that is a whole number of M7
    # track triples (0.192 um).
    margin = 2.16
    needed = (cell_area + tap_area + macro_area) / (UTILIZATION / 100.0)
    half_sum = margin * (1 + 1 / ASPECT)
    sized_width = ASPECT * (half_sum + math.sqrt(half_sum * half_sum - (4 * margin * margin - needed) / ASPECT))
    sized_width = math.ceil(sized_width / 0.192 - 1e-9) * 0.192
    sized_height = round(sized_width / ASPECT, 3)

    # Judge the figures
    verdicts = []

    def judge(passed, text):
        verdicts.append(passed)
        return f"{'pass' if passed else 'FAIL'} {text}"

    lines = [
        f"Block report of {options.database}",
        "",
        f"placed instances            {placed} ({unplaced} unplaced)",
        f"without taps, fill, decap   {len(logic) + macros} ({len(logic)} standard cells, {macros} macros; "
        f"{taps} taps, {fill} fill and decap left out)",
        f"standard-cell area          {cell_area:.1f} um2 (taps {tap_area:.1f} um2, macros {macro_area:.1f} um2)",
        f"core area                   {core_area:.1f} um2 ({microns(core.dx()):.3f} x {microns(core.dy()):.3f} um)",
        f"die                         {die_width:.3f} x {die_height:.3f} um",
        f"clock gates                 {gates}",
        f"flip-flops                  {flop_count} ({flops['gate']} behind a gate, {flops['port']} on a port "
        f"clock, {flops['logic']} behind other logic, {flops['none']} unclocked)",
        f"latches                     {latch_count} ({latches['gate']} behind a gate), not in the gated share",
        f"SLVT cells                  {slvt} of {len(logic)} standard cells",
        f"outline for {UTILIZATION:g}%           {sized_width:.3f} x {sized_height:.3f} um, "
        f"{sized_width * sized_height:.1f} um2 ({round(sized_width / 0.192)} M7 track triples wide)",
        "",
        judge(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
              f"aspect {aspect:.4f}, target {ASPECT:g}:1 within {100 * ASPECT_TOLERANCE:g}%"),
        judge(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"utilization {utilization:.1f}% (cells, taps and macros over the core), "
              f"target {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}%"),
        judge(bool(logic) and slvt_share <= SLVT_LIMIT,
              f"SLVT share {slvt_share:.1f}% of standard cells by count, at most {SLVT_LIMIT:g}%"),
        judge(flop_count > 0 and gated_share >= GATED_TARGET,
              f"gated flip-flops {gated_share:.1f}% ({flops['gate']} of {flop_count}), at least {GATED_TARGET:g}%"),
    ]
    failed = verdicts.count(False)
    lines += ["", f"{'FAIL' if failed else 'PASS'}, {failed} of {len(verdicts)} targets missed"]

    # Write the report before the verdict
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        if line:
            say(line)
    say(f"wrote {report_path}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
