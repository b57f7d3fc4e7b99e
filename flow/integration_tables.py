#!/usr/bin/env python3
"""Figure tables of the integration guide and the specification"""

import argparse
import json
import math
import os
import re
import sys
import textwrap

DESIGN = "nantong_acq"
CORNERS = ("ss", "tt", "ff")
BEGIN = re.compile(r"^\.\. begin generated table: ([a-z0-9-]+) \(flow/integration_tables\.py\)$")
END = re.compile(r"^\.\. end generated table: ([a-z0-9-]+)$")

# Static drop requirement, a rail at 1.25 times full load
DROP_LIMIT = 3.0
LOAD_FACTOR = 1.25
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)$")
POINTS = re.compile(r"\b(VDD|VSS) at the (\d+) points\b")

# Port rows of the timing-model tables, in the guide's order
INPUT_ROWS = [
    (("smp_data",), "clk"),
    (("smp_valid",), "clk"),
    (("code_data",), "clk"),
    (("code_valid",), "clk"),
    (("res_ready",), "clk"),
    (("scan_in",), "clk"),
    (("ring_rst_n", "ring_si", "ring_upd"), "ring_clk"),
]
OUTPUT_ROWS = [
    ("smp_ready", "clk"),
    ("code_ready", "clk"),
    ("res_valid", "clk"),
    ("res_data", "clk"),
    ("scan_out", "clk"),
    ("ring_so", "ring_clk"),
]

# Units of the specification's table, by the first part of an instance name
# The labels are those of the table's Unit column. Macros are sorted by their cell, not their name.
UNITS = [
    ("Transform engine", re.compile(r"u_fft$")),
    ("Crossbar", re.compile(r"u_crossbar$")),
    ("Lanes", re.compile(r"g_lane\[\d+\]\.u_lane$")),
    ("Peak unit", re.compile(r"u_peak$")),
    ("Capture and code loader", re.compile(r"(u_capture|u_code_load)$")),
    ("Sequencer, ring, clock gates, reset synchronizers",
     re.compile(r"(u_sequencer|u_ring|u_gate_\w+|u_reset_sync\w*)$")),
    ("Macro ports", re.compile(r"(u_spectrum_\d+|u_work_[ab]_\d+|u_code_[01])$")),
]
TOP_LEVEL = "Top level"
MACROS = "Macros"
TOTAL = "Total"
KEPT_COLUMNS = 4
PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILL|DECAP)")
MACRO_CELLS = re.compile(r"fakeram")
LANE = re.compile(r"g_lane\[(\d+)\]")


class SourceError(Exception):
    pass


def say(text):
    print(f"integration_tables: {text}", flush=True)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise SourceError(f"cannot read {path}: {error.strerror}")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise SourceError(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise SourceError(f"{path}:{line}: '{text}' is not finite")
    return value


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def microns(value, units):
    return value / units


# DEF of the final database

def read_def(path):
    """Units, die, tracks, pins and components of a DEF."""
    say(f"reading {path}")
    design = {"units": None, "die": None, "tracks": {}, "pins": {}, "components": []}
    counts = {}
    section = None
    statement = []
    start = 0
    try:
        stream = open(path)
    except OSError as error:
        raise SourceError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line_number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS) (\d+) ;$", text)
                if match:
                    section = match.group(1)
                    counts[section] = (int(match.group(2)), line_number)
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", text)
                    if not match:
                        raise SourceError(f"{path}:{line_number}: unparsed UNITS line")
                    design["units"] = int(match.group(1))
                elif text.startswith("DIEAREA"):
                    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text)
                    if not match:
                        raise SourceError(f"{path}:{line_number}: unparsed DIEAREA line")
                    design["die"] = tuple(int(value) for value in match.groups())
                elif text.startswith("TRACKS"):
                    match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;$", text)
                    if not match:
                        raise SourceError(f"{path}:{line_number}: unparsed TRACKS line")
                    axis, offset, count, step, layer = match.groups()
                    design["tracks"].setdefault(layer, {})[axis] = (int(offset), int(count), int(step))
                continue
            if text == f"END {section}":
                section = None
                continue

            # Gather one statement, which may span lines
            if not statement:
                start = line_number
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                design["components"].append(parse_component(joined, path, start))
            else:
                name, pin = parse_pin(joined, path, start)
                design["pins"][name] = pin

    # Check that every section was there and complete
    if statement:
        raise SourceError(f"{path}:{start}: statement without its closing ';'")
    if section is not None:
        raise SourceError(f"{path}: section {section} has no END")
    for key, label in (("units", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise SourceError(f"{path} has no {label} line")
    for section, found in (("COMPONENTS", len(design["components"])), ("PINS", len(design["pins"]))):
        if section not in counts:
            raise SourceError(f"{path} has no {section} section")
        expected, line_number = counts[section]
        if found != expected:
            raise SourceError(f"{path}:{line_number}: {section} announces {expected} entries, {found} read")
    return design


def parse_component(statement, path, line):
    fields = statement.split()
    if len(fields) < 4 or fields[0] != "-":
        raise SourceError(f"{path}:{line}: unparsed component")
    placed = any(field in ("PLACED", "FIXED", "COVER") for field in fields[3:])
    return fields[1], fields[2], placed


def parse_pin(statement, path, line):
    match = re.match(r"- (\S+) \+ NET \S+", statement)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    if not (match and direction and use):
        raise SourceError(f"{path}:{line}: unparsed pin")
    name = unescape(match.group(1))
    pin = {"direction": direction.group(1), "use": use.group(1), "line": line}
    if pin["use"] != "SIGNAL":
        return name, pin

    # Place the signal pin's one rectangle
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if len(shapes) != 1 or len(places) != 1:
        raise SourceError(f"{path}:{line}: pin {name} has {len(shapes)} shapes and {len(places)} places, not one each")
    x, y, orientation = places[0]
    if orientation != "N":
        raise SourceError(f"{path}:{line}: pin {name} has orientation {orientation}, only N is read")
    layer, left, bottom, right, top = shapes[0]
    x, y = int(x), int(y)
    pin["layer"] = layer
    pin["rect"] = (x + int(left), y + int(bottom), x + int(right), y + int(top))
    return name, pin


# Abstract LEF

def read_lef(path):
    """Size, reserved bands, pins and obstructions of the block's abstract."""
    say(f"reading {path}")
    abstract = {"size": None, "bands": [], "pins": {}, "obstructions": {}}
    pin = None
    in_obstructions = False
    layer = None
    for line_number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if text.startswith("# M7 reserved band"):
            match = re.match(r"# M7 reserved band (\S+) (\S+)$", text)
            if not match:
                raise SourceError(f"{path}:{line_number}: unparsed band line")
            low, high = (number(value, path, line_number) for value in match.groups())
            abstract["bands"].append((low, high))
        elif text.startswith("SIZE ") and pin is None:
            match = re.match(r"SIZE (\S+) BY (\S+) ;$", text)
            if not match:
                raise SourceError(f"{path}:{line_number}: unparsed SIZE line")
            abstract["size"] = (number(match.group(1), path, line_number), number(match.group(2), path, line_number))
        elif text.startswith("PIN "):
            pin = text.split()[1]
            abstract["pins"][pin] = {"direction": None, "use": None, "shapes": [], "line": line_number}
        elif pin is not None and text == f"END {pin}":
            pin = None
            layer = None
        elif text == "OBS":
            in_obstructions = True
        elif in_obstructions and text == "END":
            in_obstructions = False
            layer = None
        elif pin is not None and text.startswith("DIRECTION "):
            abstract["pins"][pin]["direction"] = text.split()[1]
        elif pin is not None and text.startswith("USE "):
            abstract["pins"][pin]["use"] = text.split()[1]
        elif text.startswith("LAYER "):
            layer = text.split()[1]
            if in_obstructions:
                abstract["obstructions"].setdefault(layer, [])
        elif text.startswith("RECT"):
            match = re.match(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;$", text)
            if not match or layer is None or not (pin or in_obstructions):
                raise SourceError(f"{path}:{line_number}: unparsed RECT line")
            rect = tuple(number(value, path, line_number) for value in match.groups())
            if pin is not None:
                abstract["pins"][pin]["shapes"].append((layer, rect))
            else:
                abstract["obstructions"][layer].append(rect)
    if abstract["size"] is None:
        raise SourceError(f"{path} has no SIZE line")
    if not abstract["bands"]:
        raise SourceError(f"{path} has no '# M7 reserved band' lines")
    if not abstract["pins"]:
        raise SourceError(f"{path} has no pins")
    if not abstract["obstructions"]:
        raise SourceError(f"{path} has no OBS section")
    return abstract


# Liberty timing models

def group_body(text, start, path):
    """Text between the brace at or after start and its partner."""
    opening = text.find("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise SourceError(f"{path}: unbalanced braces after offset {start}")


def clock_tree_paths(path, clocks):
    """{clock: (earliest, latest)} of the clock tree path arcs, over rise and fall."""
    say(f"reading {path}")
    text = "\n".join(read_lines(path))
    paths = {}
    for clock in clocks:
        match = re.search(r'\bpin\s*\(\s*"?' + re.escape(clock) + r'"?\s*\)\s*\{', text)
        if not match:
            raise SourceError(f"{path} has no pin {clock}")
        body = group_body(text, match.start(), path)
        found = {}
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = group_body(body, timing.start(), path)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            values = re.findall(r'cell_(?:rise|fall)\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', arc)
            if len(values) != 2:
                raise SourceError(f"{path}: the {kind.group(1)} arc of {clock} has {len(values)} scalar values, not 2")
            found[kind.group(1)] = [number(value, path, "pin " + clock) for value in values]
        if set(found) != {"min_clock_tree_path", "max_clock_tree_path"}:
            raise SourceError(f"{path}: pin {clock} lacks a min or max clock tree path arc")
        paths[clock] = (min(found["min_clock_tree_path"]), max(found["max_clock_tree_path"]))
    return paths


# Reports of the flow and of views-check

def read_clock_report(path):
    """{clock: (sinks, ss (min, max, mean, skew), ff (...))} from the Clocks section."""
    say(f"reading {path}")
    lines = read_lines(path)
    try:
        start = lines.index("Clocks")
    except ValueError:
        raise SourceError(f"{path} has no Clocks section")
    if start + 1 >= len(lines) or not lines[start + 1].startswith("clock "):
        raise SourceError(f"{path}:{start + 2}: the Clocks section has no column header")
    clocks = {}
    for line_number in range(start + 3, len(lines) + 1):
        text = lines[line_number - 1]
        if not text.strip():
            break
        fields = text.split()
        if len(fields) != 10 or not fields[1].isdigit():
            raise SourceError(f"{path}:{line_number}: unparsed clock line")
        values = [number(value, path, line_number) for value in fields[2:]]
        clocks[fields[0]] = (int(fields[1]), values[0:4], values[4:8])
    if not clocks:
        raise SourceError(f"{path}: the Clocks section has no clock")
    return clocks


def read_scan_chains(path):
    """[(chain, flops, lockups)] of the summary, checked against the file's own totals."""
    say(f"reading {path}")
    lines = read_lines(path)
    totals = None
    chains = []
    summary = None
    for line_number, text in enumerate(lines, 1):
        match = re.match(r"# (\d+) scan flops in (\d+) chains, (\d+) lockup latches", text)
        if match:
            totals = tuple(int(value) for value in match.groups())
        if re.match(r"chain\s+flops\s+lockups\s", text):
            summary = line_number
            break
    if totals is None:
        raise SourceError(f"{path} has no '# N scan flops in N chains, N lockup latches' line")
    if summary is None:
        raise SourceError(f"{path} has no chain summary (a 'chain flops lockups' header)")
    for line_number in range(summary + 1, len(lines) + 1):
        text = lines[line_number - 1]
        if not text.strip():
            break
        match = re.match(r"(\d+)\s+(\d+)\s+(\d+)\s+[0-9.]+\s+\S+ -> \S+$", text)
        if not match:
            raise SourceError(f"{path}:{line_number}: unparsed chain line")
        chains.append(tuple(int(value) for value in match.groups()))
    flops, count, lockups = totals
    if (sum(chain[1] for chain in chains), len(chains), sum(chain[2] for chain in chains)) != (flops, count, lockups):
        raise SourceError(f"{path}: the chain lines do not add up to the header's {flops} flops, {count} chains "
                          f"and {lockups} lockup latches")
    return chains


def read_compare(path):
    """{(port, quantity): model figure} of a views-check comparison."""
    say(f"reading {path}")
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["port", "quantity", "model", "flat", "difference"]:
        raise SourceError(f"{path}:1: expected the header port, quantity, model, flat, difference")
    figures = {}
    for line_number, text in enumerate(lines[1:], 2):
        fields = text.split("\t")
        if len(fields) != 5 or fields[1] not in ("setup", "hold", "clock_to_output", "earliest_output"):
            raise SourceError(f"{path}:{line_number}: unparsed line")
        values = [number(value, path, line_number) for value in fields[2:]]
        figures[fields[0], fields[1]] = values
    if not figures:
        raise SourceError(f"{path} has no figures")
    return figures


def read_model_log(path, corner):
    """Verdict, count, worst differences and the rst_n note of one views-check model session."""
    say(f"reading {path}")
    lines = read_lines(path)
    log = {"worst": {}}
    for text in lines:
        match = re.match(r"check_views: worst (setup|hold|clock_to_output) difference ([0-9.]+) ps$", text)
        if match:
            log["worst"][match.group(1)] = float(match.group(2))
        match = re.match(r"check_views: (PASS|FAIL) at (\w+), (\d+) figures compared, (\d+) beyond ([0-9.]+) ps$", text)
        if match:
            if match.group(2) != corner.upper():
                raise SourceError(f"{path}: verdict for {match.group(2)}, expected {corner.upper()}")
            log["verdict"] = match.group(1)
            log["compared"] = int(match.group(3))
            log["beyond"] = int(match.group(4))
            log["tolerance"] = match.group(5)
        match = re.match(r"check_views: note rst_n is bounded by set_max_delay: flat timing allows it up to "
                         r"([0-9.]+) ps after the clock edge, the model's recovery arc up to ([0-9.]+) ps$", text)
        if match:
            log["reset"] = (float(match.group(1)), float(match.group(2)))
    missing = [label for label, present in (("verdict line", "verdict" in log), ("rst_n note", "reset" in log))
               if not present]
    missing += [f"worst {quantity} line" for quantity in ("setup", "hold", "clock_to_output")
                if quantity not in log["worst"]]
    if missing:
        raise SourceError(f"{path} has no {', no '.join(missing)}")
    return log


def read_drops(path):
    """{net: (percent, mV, place, points)} of the ir check of a signoff report."""
    say(f"reading {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise SourceError(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise SourceError(f"cannot parse {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        raise SourceError(f"{path} has no ir check with items")
    points = {}
    for note in check.get("notes", []):
        points.update((net, int(count)) for net, count in POINTS.findall(note))
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise SourceError(f"{path}: unparsed ir item {name}: {item.get('text')!r}")
        net = name[5:]
        if net not in points:
            raise SourceError(f"{path}: the ir notes give no feed points for {net}")
        drops[net] = (float(match.group(1)), float(match.group(3)), match.group(4), points[net])
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise SourceError(f"{path} has no ir drop for {net}")
    return drops


def read_block_report(path):
    """Standard cells and macros that make block-report counts."""
    say(f"reading {path}")
    for line_number, text in enumerate(read_lines(path), 1):
        if text.startswith("without taps, fill, decap"):
            match = re.search(r"\((\d+) standard cells, (\d+) macros;", text)
            if not match:
                raise SourceError(f"{path}:{line_number}: unparsed line")
            return int(match.group(1)), int(match.group(2))
    raise SourceError(f"{path} has no 'without taps, fill, decap' line")


# Formatting

def render(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            parts = textwrap.wrap(str(cell), width=70, break_long_words=False, break_on_hyphens=False)
            if not parts:
                lines.append(lead)
                continue
            lines.append(f"{lead} {parts[0]}")
            lines.extend(f"       {part}" for part in parts[1:])
    return lines


def coordinate(value):
    return "0" if abs(value) < 5e-4 else f"{value:.3f}"


def literal(name):
    return f"``{name}``"


def join_words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def periodic_runs(spans, tolerance=1e-6):
    """Split sorted (low, high) spans into runs of equal width and equal step."""
    runs = []
    index = 0
    while index < len(spans):
        end = index + 1
        if index + 1 < len(spans):
            width = spans[index][1] - spans[index][0]
            step = spans[index + 1][0] - spans[index][0]
            while (end < len(spans) and abs(spans[end][1] - spans[end][0] - width) < tolerance
                   and abs(spans[end][0] - spans[end - 1][0] - step) < tolerance):
                end += 1
        if end - index < 3:
            end = index + 1
        runs.append(spans[index:end])
        index = end
    return runs


# Tables of the guide

def signal_pins_table(run, design, abstract, def_path, lef_path):
    units = design["units"]
    _, _, die_right, die_top = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    lef_pins = {name: pin for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL"}

    # Hold the abstract's pins to the DEF's
    if set(pins) != set(lef_pins):
        difference = sorted(set(pins) ^ set(lef_pins))
        raise SourceError(f"{def_path} and {lef_path} differ in their signal pins: {', '.join(difference[:5])}")
    for name, pin in pins.items():
        shapes = lef_pins[name]["shapes"]
        left, bottom, right, top = (microns(value, units) for value in pin["rect"])
        if len(shapes) != 1 or shapes[0][0] != pin["layer"] or any(
                abs(a - b) > 0.0005 for a, b in zip(shapes[0][1], (left, bottom, right, top))):
            raise SourceError(f"pin {name} of {lef_path} does not match {def_path}:{pin['line']}")

    # Group the pins by port and edge
    groups = {}
    for name, pin in pins.items():
        left, bottom, right, top = pin["rect"]
        if left == 0:
            edge = "west"
        elif top == die_top:
            edge = "north"
        elif right == die_right:
            edge = "east"
        elif bottom == 0:
            edge = "south"
        else:
            raise SourceError(f"{def_path}:{pin['line']}: pin {name} is on no edge of the die")
        centre = ((left + right) / 2 / units, (bottom + top) / 2 / units)
        groups.setdefault(base_name(name), []).append((bit_of(name), edge, centre, pin))
    rows = []
    edges = ("west", "north", "east", "south")
    for base, bits in groups.items():
        bits.sort(key=lambda bit: bit[0] if bit[0] is not None else -1)
        if len({bit[1] for bit in bits}) != 1 or len({bit[3]["layer"] for bit in bits}) != 1:
            raise SourceError(f"{def_path}: the bits of {base} are on more than one edge or layer")
        edge = bits[0][1]
        axis = 1 if edge in ("west", "east") else 0
        coordinate = "y" if axis else "x"
        first, last = bits[0][2][axis], bits[-1][2][axis]
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(bits[0][3]["direction"], bits[0][3]["direction"].lower())
        if len(bits) == 1 and bits[0][0] is None:
            label, place, spacing = literal(base), f"{coordinate} = {first:.3f}", ""
        else:
            label = literal(f"{base}[{bits[-1][0]}:{bits[0][0]}]")
            place = f"{coordinate} = {first:.3f} to {last:.3f}"
            steps = [b[2][axis] - a[2][axis] for a, b in zip(bits, bits[1:])]
            if max(steps) - min(steps) < 0.0005:
                spacing = f"{steps[0]:.3f}"
            else:
                spacing = f"about {(last - first) / (len(bits) - 1):.2f}"
        rows.append(((edges.index(edge), min(first, last)),
                     [label, direction, edge, bits[0][3]["layer"], place, spacing]))
    rows.sort(key=lambda row: row[0])
    say(f"signal pins: {len(pins)} pins in {len(rows)} ports")
    return render(f"Signal pins, {run}",
                  ["Port", "Dir", "Edge", "Layer", "Centre of bit 0 to the last bit (um)", "Spacing (um)"],
                  [row for _, row in rows], widths=(22, 8, 8, 8, 30, 24))


def supply_pins_table(run, abstract, lef_path):
    straps = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            straps.setdefault((layer, name), []).append(rect)
    if not straps:
        raise SourceError(f"{lef_path} has no supply pin shapes")

    # One row a layer and net, the top layer and power first
    rows = []
    nets = sorted({name for _, name in straps}, key=lambda name: (abstract["pins"][name]["use"] != "POWER", name))
    layers = sorted({layer for layer, _ in straps}, key=lambda layer: -int(re.sub(r"\D", "", layer) or 0))
    for layer in layers:
        for net in nets:
            rects = straps.get((layer, net))
            if not rects:
                continue
            vertical = [rect[3] - rect[1] > rect[2] - rect[0] for rect in rects]
            if len(set(vertical)) != 1:
                raise SourceError(f"{lef_path}: the {layer} straps of {net} run both ways")
            if vertical[0]:
                centres = sorted((rect[0] + rect[2]) / 2 for rect in rects)
                place = f"x = {centres[0]:.3f} to {centres[-1]:.3f}"
                extent = f"y = {min(rect[1] for rect in rects):.3f} to {max(rect[3] for rect in rects):.3f}"
            else:
                centres = sorted((rect[1] + rect[3]) / 2 for rect in rects)
                place = f"y = {centres[0]:.3f} to {centres[-1]:.3f}"
                extent = f"x = {min(rect[0] for rect in rects):.3f} to {max(rect[2] for rect in rects):.3f}"
            rows.append([literal(net), f"{layer}, {'vertical' if vertical[0] else 'horizontal'}", str(len(rects)),
                         place, extent])
    say(f"supply pins: {len(rows)} layer and net pairs")
    return render(f"Supply pins, {run}", ["Pin", "Layer", "Straps", "Centres (um)", "Extent (um)"], rows)


def m7_tracks(design, def_path):
    tracks = design["tracks"].get("M7", {}).get("X")
    if tracks is None:
        raise SourceError(f"{def_path} has no TRACKS X line for M7")
    offset, count, step = tracks
    units = design["units"]
    return offset / units, count, step / units


def m7_bands_table(run, design, abstract, def_path):
    offset, count, pitch = m7_tracks(design, def_path)
    bands = []
    for low, high in abstract["bands"]:
        first = math.ceil((low - offset) / pitch - 1e-6)
        last = math.floor((high - offset) / pitch + 1e-6)
        bands.append((first, last, low, high))

    # Write each regular run of bands as one row
    rows = []
    index = 0
    for group in periodic_runs([(band[2], band[3]) for band in bands]):
        members = bands[index:index + len(group)]
        index += len(group)
        first, last, low, high = members[0]
        if len(members) == 1:
            rows.append([str(index - 1), f"{first:,} to {last:,}", f"{low:.3f}", f"{high:.3f}"])
            continue
        track_step = members[1][0] - first
        x_step = members[1][2] - low
        base = index - len(members)
        track = f"{track_step} k" if first == 0 else f"{first:,} + {track_step} k"
        x = f"{x_step:.3f} k" if abs(low) < 1e-6 else f"{low:.3f} + {x_step:.3f} k"
        rows.append([f"k = 0 to {len(members) - 1}" if base == 0 else f"{base} + k, k = 0 to {len(members) - 1}",
                     f"{track} to {track} + {last - first}", x, f"{x} + {high - low:.3f}"])
    reserved = sum(last - first + 1 for first, last, _, _ in bands)
    say(f"M7 bands: {len(bands)} bands, {reserved} of {count} tracks")
    return render(f"Reserved M7 bands, {run}", ["Band", "Tracks", "From x (um)", "To x (um)"], rows)


def obstruction_text(rects, width, height, own_spans=False):
    """What a layer's obstructions cover, in words."""
    full = [rect for rect in rects if abs(rect[1]) < 1e-6 and abs(rect[3] - height) < 1e-6]
    if len(full) != len(rects):
        return None
    if len(rects) == 1 and abs(rects[0][0]) < 1e-6 and abs(rects[0][2] - width) < 1e-6:
        return "The whole outline."
    spans = sorted((rect[0], rect[2]) for rect in rects)
    parts = []
    for group in periodic_runs(spans):
        if len(group) == 1:
            parts.append(f"{coordinate(group[0][0])} to {coordinate(group[0][1])} um")
            continue
        step = group[1][0] - group[0][0]
        parts.append(f"x = {step:g} k + {group[0][0]:.3f} to {step:g} k + {group[0][1]:.3f} um "
                     f"(k = 0 to {len(group) - 1})")
    text = join_words(parts)
    if not text.startswith("x = "):
        text = "x = " + text
    if own_spans:
        return f"The block's own spans between the reserved bands, over the full height: {text}."
    return f"{text} over the full height"


def obstructions_table(run, design, abstract, def_path, lef_path):
    width, height = abstract["size"]
    metals = sorted((layer for layer in design["tracks"] if re.match(r"M\d+$", layer)), key=lambda name: int(name[1:]))
    if not metals:
        raise SourceError(f"{def_path} has no TRACKS lines of metal layers")
    supply_layers = {layer for pin in abstract["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for layer, _ in pin["shapes"]}
    bands = abstract["bands"]

    # Describe each layer
    described = []
    for layer in metals:
        rects = abstract["obstructions"].get(layer, [])
        if not rects:
            text = "None. Only the supply pins are there." if layer in supply_layers else "None."
        else:
            text = obstruction_text(rects, width, height, own_spans=layer == "M7")
            if text is not None and not text.endswith("."):
                text += "."
            if layer == "M7" and text is not None:
                for rect in rects:
                    for low, high in bands:
                        if rect[0] < high - 1e-6 and rect[2] > low + 1e-6:
                            raise SourceError(f"{lef_path}: the M7 obstruction {rect[0]:.3f} to {rect[2]:.3f} um "
                                              f"reaches into the band {low:.3f} to {high:.3f} um")
        if text is None:
            raise SourceError(f"{lef_path}: the {layer} obstructions do not span the full height")
        described.append(([layer], text))
    for layer, rects in abstract["obstructions"].items():
        if layer in metals:
            continue
        text = obstruction_text(rects, width, height)
        if text is None:
            raise SourceError(f"{lef_path}: the {layer} obstructions do not span the full height")
        described.append(([layer], text if text.endswith(".") else f"{text}, as the tool writes them."))

    # Join neighbouring layers that read the same
    merged = []
    for layers, text in described:
        if merged and merged[-1][1] == text and (merged[-1][0][-1] in metals) == (layers[0] in metals):
            merged[-1][0].extend(layers)
        else:
            merged.append((list(layers), text))
    rows = []
    for layers, text in merged:
        if layers[0] in metals and len(layers) > 2:
            label = f"{layers[0]} to {layers[-1]}"
        else:
            label = ", ".join(layers)
        rows.append([label, text])
    say(f"abstract obstructions: {len(rows)} rows")
    return render(f"Obstructions of the abstract, {run}", ["Layers", "Obstruction"], rows, widths=(25, 75))


def ir_drop_table(run, signed, one_point):
    rows = []
    for label, drops, source in (
            ("Under each pad", signed, "``signoff`` ir"),
            ("One point a bump", one_point, "``signoff`` ir on the configuration of ``flow/one_point_sources.py``")):
        points = join_words(f"{drops[net][3]} {literal(net)}" for net in ("VDD", "VSS"))
        worse = max(("VDD", "VSS"), key=lambda net: drops[net][0])
        share = LOAD_FACTOR * drops[worse][0] / DROP_LIMIT
        rows.append([f"{label} ({points} points)"]
                    + [f"{drops[net][0]:.2f}% ({drops[net][1]:.1f} mV)" for net in ("VDD", "VSS")]
                    + [source, f"{100 * share:.0f}% on {literal(worse)}", f"{DROP_LIMIT * (1 - share):.2f}%"])
    say(f"static drop: VDD {signed['VDD'][0]:.2f}% and VSS {signed['VSS'][0]:.2f}% under the pads")
    return render(f"Static drop at full load, {run}",
                  ["Feed", "VDD", "VSS", "Source", "Share of the 3% at 1.25 times full load, worse rail",
                   "Left to the levels above"], rows, widths=(24, 14, 14, 20, 16, 12))


def insertion_table(run, clock_report, models):
    rows = []
    for clock, (sinks, slow, fast) in clock_report.items():
        for corner in CORNERS:
            if clock not in models[corner]:
                raise SourceError(f"the {corner.upper()} timing model has no clock {clock}")
            report = {"ss": slow, "ff": fast}.get(corner)
            reported = f"{report[0]:.1f} / {report[2]:.1f} / {report[1]:.1f}" if report else "not reported"
            earliest, latest = models[corner][clock]
            rows.append([literal(clock), f"{sinks:,}", corner.upper(), reported, f"{earliest:.1f} / {latest:.1f}"])
    say(f"insertion delay: {', '.join(clock_report)}")
    return render(f"Insertion delay from the clock pin to the registers (ps), {run}",
                  ["Clock", "Sinks", "Corner", "Clock report, min / mean / max", "Timing model, min / max"], rows)


def scan_table(run, chains):
    groups = {}
    for chain, flops, lockups in chains:
        groups.setdefault((flops, lockups), []).append(chain)
    rows = []
    for (flops, lockups), members in sorted(groups.items(), key=lambda item: (-item[0][1], item[0][0])):
        rows.append([", ".join(str(chain) for chain in sorted(members)), f"{flops:,}", str(lockups)])
    rows.append([f"Total of the {len(chains)} chains", f"{sum(chain[1] for chain in chains):,}",
                 str(sum(chain[2] for chain in chains))])
    say(f"scan chains: {len(chains)} chains in {len(groups)} groups")
    return render(f"Scan chains, {run}, from ``scan_chains.txt`` of ``flow/scan_stitch.tcl``",
                  ["Chains", "Flip-flops each", "Lockup latches each"], rows)


def ports_of(figures, bases, quantity):
    return [port for port, kind in figures if kind == quantity and base_name(port) in bases]


def check_coverage(compares, quantities, bases, paths):
    for corner, figures in compares.items():
        for port, kind in figures:
            if kind in quantities and base_name(port) not in bases:
                raise SourceError(f"{paths[corner]}: port {port} has no row in the {kind} table")


def input_timing_table(run, compares, paths):
    bases = {base for row, _ in INPUT_ROWS for base in row}
    check_coverage(compares, ("setup", "hold"), bases, paths)
    rows = []
    for names, clock in INPUT_ROWS:
        cells = [", ".join(literal(name) for name in names), literal(clock)]
        for corner in CORNERS:
            figures = compares[corner]
            values = []
            for quantity in ("setup", "hold"):
                ports = ports_of(figures, names, quantity)
                if not ports:
                    raise SourceError(f"{paths[corner]} has no {quantity} of {', '.join(names)}")
                values.append(max(figures[port, quantity][0] for port in ports))
            cells.append(f"{values[0]:.1f} / {values[1]:.1f}")
        rows.append(cells)
    return render(f"Setup and hold of the inputs in the timing models (ps), {run}",
                  ["Inputs", "Clock"] + [f"{corner.upper()} setup / hold" for corner in CORNERS], rows)


def output_timing_table(run, compares, paths):
    check_coverage(compares, ("clock_to_output",), {name for name, _ in OUTPUT_ROWS}, paths)
    rows = []
    for name, clock in OUTPUT_ROWS:
        cells = [literal(name), literal(clock)]
        for corner in CORNERS:
            ports = ports_of(compares[corner], (name,), "clock_to_output")
            if not ports:
                raise SourceError(f"{paths[corner]} has no clock-to-output of {name}")
            cells.append(f"{max(compares[corner][port, 'clock_to_output'][0] for port in ports):.1f}")
        rows.append(cells)
    return render(f"Clock-to-output in the timing models at 10 fF (ps), {run}",
                  ["Outputs", "Clock"] + [corner.upper() for corner in CORNERS], rows)


def model_check_table(run, logs):
    rows = []
    for corner in CORNERS:
        log = logs[corner]
        verdict = log["verdict"]
        if log["beyond"]:
            verdict += f", {log['beyond']} beyond {log['tolerance']} ps"
        rows.append([corner.upper(), str(log["compared"])]
                    + [f"{log['worst'][quantity]:.2f} ps" for quantity in ("setup", "hold", "clock_to_output")]
                    + [verdict])
    return render(f"Timing models against flat timing, {run}",
                  ["Corner", "Figures compared", "Worst setup difference", "Worst hold difference",
                   "Worst clock-to-output difference", "Verdict"], rows)


def early_outputs_table(run, compares, paths):
    check_coverage(compares, ("earliest_output",), {name for name, _ in OUTPUT_ROWS}, paths)
    rows = []
    for name, _ in OUTPUT_ROWS:
        worst = {}
        for corner in CORNERS:
            ports = ports_of(compares[corner], (name,), "earliest_output")
            if ports:
                worst[corner] = max(((compares[corner][port, "earliest_output"][2], port) for port in ports))
        missing = [paths[corner] for corner in CORNERS if corner not in worst]
        if missing:
            raise SourceError(f"{', '.join(missing)} has no earliest output of {name}")
        worst_ports = {port for _, port in worst.values()}
        bus = any(bit_of(port) is not None for port in worst_ports)
        if not bus:
            rows.append([literal(name)] + [f"{worst[corner][0]:.2f}" for corner in CORNERS])
        elif len(worst_ports) == 1:
            rows.append([f"{literal(worst_ports.pop())}, the worst bit of {literal(name)}"]
                        + [f"{worst[corner][0]:.2f}" for corner in CORNERS])
        else:
            rows.append([f"{literal(name)}, its worst bit"]
                        + [f"{worst[corner][0]:.2f} (bit {bit_of(worst[corner][1])})" for corner in CORNERS])
    return render(f"How much earlier flat timing reaches an output than its arc (ps), {run}",
                  ["Output"] + [corner.upper() for corner in CORNERS], rows)


def reset_table(run, logs):
    rows = [[corner.upper(), f"{logs[corner]['reset'][0]:,.2f}", f"{logs[corner]['reset'][1]:,.2f}"]
            for corner in CORNERS]
    return render(f"Latest arrival of ``rst_n`` after the clock edge at the ``clk`` pin (ps), {run}",
                  ["Corner", "Flat timing", "Recovery arc of the model"], rows)


# Table of the specification

def unit_counts(design, def_path):
    """Placed instances by unit, without taps, fill and decap, and the number of lanes."""
    counts = {label: 0 for label, _ in UNITS}
    counts[TOP_LEVEL] = counts[MACROS] = 0
    lanes = set()
    for name, master, placed in design["components"]:
        if not placed or PHYSICAL.match(master):
            continue
        if MACRO_CELLS.match(master):
            counts[MACROS] += 1
            continue

        # Escaped slashes belong to flat names, such as clock buffers named after a net in a unit
        match = re.match(r"((?:\\.|[^\\/])*)/", name)
        if not match:
            counts[TOP_LEVEL] += 1
            continue
        top = unescape(match.group(1))
        for label, pattern in UNITS:
            if pattern.match(top):
                counts[label] += 1
                break
        else:
            raise SourceError(f"{def_path}: instance {unescape(name)} is in {top}, which no unit of the table holds")
        lane = LANE.match(top)
        if lane:
            lanes.add(int(lane.group(1)))
    return counts, len(lanes)


def parse_list_table(lines, path):
    """Rows of cells of a list-table's body."""
    rows = []
    for text in lines:
        if text.startswith("   * -"):
            rows.append([text[6:].strip()])
        elif text.startswith("     -"):
            if not rows:
                raise SourceError(f"{path}: a cell before the first row of the placed-instances table")
            rows[-1].append(text[6:].strip())
        elif text.startswith("       ") and rows:
            rows[-1][-1] = f"{rows[-1][-1]} {text.strip()}".strip()
    return rows


def placed_instances_table(run, counts, lanes, old_lines, path):
    old = parse_list_table(old_lines, path)
    if len(old) < 2 or any(len(row) < KEPT_COLUMNS for row in old):
        raise SourceError(f"{path}: the placed-instances table has fewer than {KEPT_COLUMNS} columns to keep")
    header = old[0][:KEPT_COLUMNS] + [f"{run[0].upper()}{run[1:]}, {lanes} lanes"]
    rows = []
    seen = set()
    for row in old[1:]:
        label = row[0]
        if label == TOTAL:
            figure = sum(counts.values())
        elif label in counts:
            figure = counts[label]
        else:
            raise SourceError(f"{path}: the placed-instances table has a unit '{label}' that is not counted")
        seen.add(label)
        rows.append(row[:KEPT_COLUMNS] + [f"{figure:,}"])
    missing = [label for label in counts if label not in seen]
    if missing or TOTAL not in seen:
        raise SourceError(f"{path}: the placed-instances table has no row for {', '.join(missing + [TOTAL])}")
    return render("Placed instances by unit", header, rows)


# Rewriting the documents

def rewrite(path, tables):
    """The document with every generated table written anew."""
    lines = read_lines(path)
    out = []
    seen = set()
    index = 0
    while index < len(lines):
        begin = BEGIN.match(lines[index])
        if not begin:
            if END.match(lines[index]):
                raise SourceError(f"{path}:{index + 1}: end of a generated table without its beginning")
            out.append(lines[index])
            index += 1
            continue
        name = begin.group(1)
        if name not in tables:
            raise SourceError(f"{path}:{index + 1}: no generator for the table {name}")
        if name in seen:
            raise SourceError(f"{path}:{index + 1}: the table {name} comes twice")
        end = index + 1
        while end < len(lines) and not END.match(lines[end]) and not BEGIN.match(lines[end]):
            end += 1
        if end == len(lines) or END.match(lines[end]) is None or END.match(lines[end]).group(1) != name:
            raise SourceError(f"{path}:{index + 1}: the table {name} has no end line")
        out += [lines[index], ""] + tables[name](lines[index + 1:end]) + ["", lines[end]]
        seen.add(name)
        index = end + 1
    missing = sorted(set(tables) - seen)
    if missing:
        raise SourceError(f"{path} has no begin and end lines for {', '.join(missing)}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help=f"folder holding {DESIGN}/ and signoff/ of a finished run")
    parser.add_argument("--run", required=True, help="the run that made the build, for the titles")
    parser.add_argument("--guide", default="doc/integration.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    options = parser.parse_args()
    if not re.match(r"run \d+", options.run):
        parser.error("--run must name the run, for example \"run 021 (commit abc1234)\"")
    block = os.path.join(options.build, DESIGN)
    signoff = os.path.join(options.build, "signoff")
    views = os.path.join(block, "views")
    checks = os.path.join(block, "views_check")
    run = options.run

    try:
        # Read the sources
        def_path = os.path.join(block, "final.def")
        lef_path = os.path.join(views, f"{DESIGN}.lef")
        design = read_def(def_path)
        abstract = read_lef(lef_path)
        clock_report = read_clock_report(os.path.join(block, "final_clock_report.txt"))
        models = {corner: clock_tree_paths(os.path.join(views, f"{DESIGN}_{corner}.lib"), clock_report)
                  for corner in CORNERS}
        chains = read_scan_chains(os.path.join(block, "scan_chains.txt"))
        compare_paths = {corner: os.path.join(checks, f"{corner}_compare.tsv") for corner in CORNERS}
        compares = {corner: read_compare(compare_paths[corner]) for corner in CORNERS}
        logs = {corner: read_model_log(os.path.join(checks, f"{corner}_model.log"), corner) for corner in CORNERS}
        signed = read_drops(os.path.join(signoff, DESIGN, "report.json"))
        one_point = read_drops(os.path.join(signoff, "ir_one_point", "report.json"))
        block_report_path = os.path.join(block, "final_block_report.txt")
        cells, macros = read_block_report(block_report_path)

        # Count the placed instances as make block-report does
        counts, lanes = unit_counts(design, def_path)
        if (sum(counts.values()) - counts[MACROS], counts[MACROS]) != (cells, macros):
            raise SourceError(f"{def_path} gives {sum(counts.values()) - counts[MACROS]} standard cells and "
                              f"{counts[MACROS]} macros, {block_report_path} {cells} and {macros}")
        say(f"placed instances: {sum(counts.values())} at {lanes} lanes")

        # Build every table before writing any
        guide_tables = {
            "signal-pins": lambda old: signal_pins_table(run, design, abstract, def_path, lef_path),
            "supply-pins": lambda old: supply_pins_table(run, abstract, lef_path),
            "m7-bands": lambda old: m7_bands_table(run, design, abstract, def_path),
            "ir-drop": lambda old: ir_drop_table(run, signed, one_point),
            "insertion-delay": lambda old: insertion_table(run, clock_report, models),
            "scan-chains": lambda old: scan_table(run, chains),
            "abstract-obstructions": lambda old: obstructions_table(run, design, abstract, def_path, lef_path),
            "input-timing": lambda old: input_timing_table(run, compares, compare_paths),
            "output-timing": lambda old: output_timing_table(run, compares, compare_paths),
            "model-check": lambda old: model_check_table(run, logs),
            "early-outputs": lambda old: early_outputs_table(run, compares, compare_paths),
            "reset-arrival": lambda old: reset_table(run, logs),
        }
        specification_tables = {
            "placed-instances": lambda old: placed_instances_table(run, counts, lanes, old, options.specification),
        }
        texts = {options.guide: rewrite(options.guide, guide_tables),
                 options.specification: rewrite(options.specification, specification_tables)}
    except SourceError as error:
        say(f"FAIL {error}")
        say("no document written")
        sys.exit(1)

    # Write the documents
    for path, text in texts.items():
        with open(path, "w") as stream:
            stream.write(text)
        say(f"wrote {path}")
    say(f"PASS, {len(guide_tables) + len(specification_tables)} tables of {run}")


if __name__ == "__main__":
    main()
