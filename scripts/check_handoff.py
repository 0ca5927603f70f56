#!/usr/bin/env python3
"""Holds the hand-off views of both levels to their databases, their layouts and flat timing."""

import argparse
import filecmp
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_MAP = FLOW_HOME / "platforms" / "ihp-sg13g2" / "sg13g2.map"
LEVELS = ("siena_slice", "siena_acq")
CONFIG = {"siena_slice": "slice", "siena_acq": "top"}
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
GROUPS = ("gds", "lef", "liberty", "netlist", "spef", "sdc")

# Port timing of a model must stay within 2% of the period of flat timing.
PERIOD = 10.016
TOLERANCE = 0.02 * PERIOD
# The committed and the hand-off SDC must give the same slack to the picosecond.
SDC_TOLERANCE = 0.001
THREADS = 4
TIMEOUT = 1800

failures = []


def check(name, condition, detail):
    print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}")
    if not condition:
        failures.append(name)
    return condition


# sessions

def run(command, log, table, environment=None):
    """Runs one tool session with its output in log; True if it ended well.

    Its table is removed first, so that one left from an earlier run is never read.
    """
    log.parent.mkdir(parents=True, exist_ok=True)
    table.unlink(missing_ok=True)
    try:
        result = subprocess.run(command, cwd=ROOT, env={**os.environ, **(environment or {})},
                                capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(f"{error}\n")
        return False
    log.write_text(result.stdout + result.stderr)
    return result.returncode == 0


def orfs_variables(level, variant, names):
    """Values of ORFS variables for one level, as its flow configuration sets them."""
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG=flow/{CONFIG[level]}/config.mk", f"WORK_HOME=build/{CONFIG[level]}"]
    if level == "siena_acq":
        command.append(f"FLOW_VARIANT={variant}")
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if result.returncode or missing:
        raise RuntimeError(f"ORFS gave no value for {' '.join(missing) or 'its variables'} of {level}")
    return values


def read_table(path):
    """Rows of a session's table, which must end with its 'end' line."""
    if not path.exists():
        raise ValueError(f"no table {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise ValueError(f"{path} stops before its end line")
    return rows[:-1]


# LEF

def read_lef(path):
    """Macro, pins and obstructions of an abstract as OpenROAD writes it; any other statement is an error."""
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "CLASS"):
            continue
        if keyword == "END":
            if len(words) == 2 and pin is not None and words[1] == pin:
                pin = None
            elif section == "PORT" or (section == "OBS" and len(words) == 1):
                section = "PIN" if section == "PORT" else None
            continue
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "FOREIGN":
            macro["foreign"] = (words[1], float(words[2]), float(words[3]))
        elif keyword == "SIZE" and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "rects": []}
            section = "PIN"
        elif keyword == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif keyword == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif keyword == "PORT" and pin:
            section = "PORT"
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "LAYER" and section in ("PORT", "OBS"):
            layer = words[1]
            if section == "OBS":
                macro["obstructions"].setdefault(layer, [])
        elif keyword == "RECT" and section in ("PORT", "OBS") and len(words) == 6:
            rect = tuple(float(word) for word in words[1:5])
            if section == "PORT":
                macro["pins"][pin]["rects"].append((layer, rect))
            else:
                macro["obstructions"][layer].append(rect)
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if "name" not in macro or "size" not in macro:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro


def read_database_pins(path):
    rows = read_table(path)
    die = next(row for row in rows if row[0] == "die")
    units = int(die[1])
    origin = (int(die[2]), int(die[3]))
    pins = {}
    for row in rows:
        if row[0] == "pin":
            pins[row[1]] = {"use": row[2], "direction": row[3], "rects": []}
        elif row[0] == "box":
            x0, y0, x1, y1 = (int(value) for value in row[3:7])
            pins[row[1]]["rects"].append((row[2], (x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1])))
    size = (int(die[4]) - origin[0], int(die[5]) - origin[1])
    return units, size, pins


def in_units(rect, units):
    return tuple(round(value * units) for value in rect)


def touches_outline(rect, size):
    x0, y0, x1, y1 = rect
    return x0 <= 0 or y0 <= 0 or x1 >= size[0] or y1 >= size[1]


def read_layer_map():
    """GDS layer and datatypes of each metal: drawing, pin shapes and pin labels."""
    layers = {}
    for line in LAYER_MAP.read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = words[0], words[1], int(words[2]), int(words[3])
        if name == "NAME" and purposes.endswith("/PIN"):
            layers.setdefault(purposes[:-4], {})["label"] = (number, datatype)
        elif "NET" in purposes.split(","):
            layers.setdefault(name, {})["drawing"] = (number, datatype)
        elif purposes == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (number, datatype)
        elif name == "DIEAREA":
            layers["DIEAREA"] = {"drawing": (number, datatype)}
    return layers


def uncovered(layout, top, indexes, boxes):
    """The first shapes on the layers found outside the boxes, or nothing.

    An instance whose layer extent lies inside the boxes is passed over
    without flattening, which leaves only the cells at the edges to look into.
    """
    cover = kdb.Region()
    for box in boxes:
        cover.insert(box)
    boxes = sorted(boxes, key=lambda box: box.area(), reverse=True)
    stack = [(top, kdb.ICplxTrans())]
    while stack:
        cell, transformation = stack.pop()
        for index in indexes:
            left = kdb.Region(cell.shapes(index)).transformed(transformation) - cover
            if not left.is_empty():
                return left
        for instance in cell.each_inst():
            extent = kdb.Box()
            for index in indexes:
                extent += instance.bbox(index)
            if extent.empty():
                continue
            extent = extent.transformed(transformation)
            if any(extent.inside(box) for box in boxes) or (kdb.Region(extent) - cover).is_empty():
                continue
            child = layout.cell(instance.cell_index)
            for member in instance.cell_inst.each_cplx_trans():
                stack.append((child, transformation * member))
    return kdb.Region()


def check_lef(level, views, pins_table, signed_gds):
    lef = read_lef(views / level / f"{level}.lef")
    units, size, database = read_database_pins(pins_table)
    name = f"{level} lef"

    # against the database
    problems = []
    if lef["name"] != level or lef.get("foreign") != (level, 0.0, 0.0):
        problems.append(f"macro {lef['name']} with FOREIGN {lef.get('foreign')}")
    if tuple(round(value * units) for value in lef["size"]) != size:
        problems.append(f"size {lef['size']} against the die's {size[0] / units} x {size[1] / units}")
    for pin in sorted(set(database) ^ set(lef["pins"])):
        problems.append(f"{pin} only in the {'database' if pin in database else 'LEF'}")
    for pin in sorted(set(database) & set(lef["pins"])):
        ours, theirs = lef["pins"][pin], database[pin]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            problems.append(f"{pin} is {ours['direction']} {ours['use']} against {theirs['direction']} {theirs['use']}")
        if sorted((layer, in_units(rect, units)) for layer, rect in ours["rects"]) != sorted(theirs["rects"]):
            problems.append(f"{pin} has other shapes than in the database")
    supplies = sorted(pin for pin, entry in lef["pins"].items() if entry["use"] in ("POWER", "GROUND"))
    check(f"{name} pins", not problems,
          "; ".join(problems[:5]) if problems else
          f"{len(lef['pins'])} pins as in the database, supplies {' '.join(supplies)}")

    # against the GDS
    layers = read_layer_map()
    layout = kdb.Layout()
    layout.read(str(views / level / f"{level}.gds"))
    scale = round(1 / layout.dbu)
    problems = []
    if not filecmp.cmp(views / level / f"{level}.gds", signed_gds, shallow=False):
        problems.append(f"not a copy of {signed_gds}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        problems.append(f"top cells {' '.join(tops)}")
    top = layout.cell(level) if level in tops else layout.top_cell()
    outline = [shape.box for shape in top.shapes(layout.layer(*layers["DIEAREA"]["drawing"])).each()]
    if [(box.left, box.bottom, box.right, box.top) for box in outline] != [(0, 0, *in_units(lef["size"], scale))]:
        problems.append("outline differs from the LEF's size")
    pin_layers = sorted({layer for entry in lef["pins"].values() for layer, rect in entry["rects"]})
    for layer in pin_layers:
        if layer not in layers or "pin" not in layers[layer] or "label" not in layers[layer]:
            problems.append(f"{layer} has no pin or label datatype in the layer map")
            continue
        shapes = [shape for shape in top.shapes(layout.layer(*layers[layer]["pin"])).each() if not shape.is_text()]
        problems += [f"a pin shape on {layer} at {shape.bbox()} is no rectangle" for shape in shapes if not shape.is_box()]
        drawn = sorted((box.left, box.bottom, box.right, box.top) for box in (shape.bbox() for shape in shapes))
        expected = sorted(in_units(rect, scale) for entry in lef["pins"].values()
                          for pin_layer, rect in entry["rects"] if pin_layer == layer)
        if drawn != expected:
            problems.append(f"{layer}: {len(drawn)} pin shapes in the GDS against {len(expected)} in the LEF"
                            f" ({len(set(expected) - set(drawn))} missing, {len(set(drawn) - set(expected))} extra)")
        labels = [(shape.text_string, shape.text_pos.x, shape.text_pos.y)
                  for shape in top.shapes(layout.layer(*layers[layer]["label"])).each() if shape.is_text()]
        labelled = set()
        for text, x, y in labels:
            rects = [in_units(rect, scale) for pin_layer, rect in lef["pins"].get(text, {"rects": []})["rects"]
                     if pin_layer == layer]
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects):
                labelled.add(text)
            else:
                problems.append(f"label {text} on {layer} at ({x / scale}, {y / scale}) is on no LEF pin of that name")
        for pin, entry in lef["pins"].items():
            if any(pin_layer == layer for pin_layer, rect in entry["rects"]) and pin not in labelled:
                problems.append(f"{pin} has no label on {layer}")
    check(f"{name} layout", not problems,
          "; ".join(problems[:5]) if problems else
          f"pin shapes and labels as in the LEF on {' '.join(pin_layers)}, outline and top cell {level}")

    # obstructions
    # Everything drawn on a metal must lie under the obstruction or a pin of that layer.
    problems = []
    used = []
    for layer, purposes in layers.items():
        if layer == "DIEAREA" or "drawing" not in purposes:
            continue
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == purposes["drawing"][0]]
        if all(top.bbox(index).empty() for index in indexes):
            continue
        used.append(layer)
        cover = [kdb.Box(*in_units(rect, scale)) for rect in lef["obstructions"].get(layer, [])]
        cover += [kdb.Box(*in_units(rect, scale)) for entry in lef["pins"].values()
                  for pin_layer, rect in entry["rects"] if pin_layer == layer]
        left = uncovered(layout, top, indexes, cover)
        if not left.is_empty():
            box = left.bbox()
            problems.append(f"{layer} is drawn outside the obstruction, within ({box.left / scale}, {box.bottom / scale})"
                            f" to ({box.right / scale}, {box.top / scale})")
    for pin, entry in lef["pins"].items():
        for layer, rect in entry["rects"]:
            if not touches_outline(in_units(rect, units), size):
                continue
            pin_box = kdb.Box(*in_units(rect, scale))
            for obstruction in lef["obstructions"].get(layer, []):
                if (pin_box & kdb.Box(*in_units(obstruction, scale))).area() > 0:
                    problems.append(f"{pin} on {layer} lies under the obstruction")
                    break
    check(f"{name} obstructions", not problems,
          "; ".join(problems[:5]) if problems else
          f"the layout of {' '.join(used)} lies under the obstructions and pins, every pin on the outline is clear")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    """The group tree of a Liberty file: (kind, arguments, attributes, groups); an unparsed token is an error."""
    text = path.read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}:{line}: unparsed text '{text[position:position + 20]}'")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, text.count("\n", 0, position) + 1))
        position = match.end()
    tokens.append(("", 0))
    index = 0

    def fail(message):
        raise ValueError(f"{path}:{tokens[index][1]}: {message}")

    def word():
        nonlocal index
        token = tokens[index][0]
        index += 1
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal index
        attributes, groups = {}, []
        while tokens[index][0] not in ("}", ""):
            name = word()
            if tokens[index][0] == ":":
                index += 1
                value = word()
                if tokens[index][0] != ";":
                    fail(f"attribute {name} is followed by '{tokens[index][0]}', not ';'")
                index += 1
                attributes[name] = value
            elif tokens[index][0] == "(":
                index += 1
                arguments = []
                while tokens[index][0] not in (")", ""):
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    arguments.append(word())
                if tokens[index][0] != ")":
                    fail(f"{name} has no ')'")
                index += 1
                if tokens[index][0] == "{":
                    index += 1
                    inner_attributes, inner_groups = group_body()
                    if tokens[index][0] != "}":
                        fail(f"group {name} has no '}}'")
                    index += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                elif tokens[index][0] == ";":
                    index += 1
                    attributes[name] = arguments
                else:
                    fail(f"{name}(...) is followed by '{tokens[index][0]}'")
            else:
                fail(f"'{name}' is followed by '{tokens[index][0]}'")
        return attributes, groups

    attributes, groups = group_body()
    if tokens[index][0] != "" or len(groups) != 1 or groups[0][0] != "library":
        fail("not one library group")
    return groups[0]


def liberty_pins(library, level):
    """{pin: (direction, [(timing_type, related_pin, [values])])} of the model's cell, bus bits one by one."""
    cells = [group for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != [[level]]:
        raise ValueError(f"cells {[cell[1] for cell in cells]}, not one {level}")
    pins = {}

    def add(group, direction):
        arcs = []
        for timing in (inner for inner in group[3] if inner[0] == "timing"):
            values = []
            for table in timing[3]:
                rows = table[2].get("values")
                if not isinstance(rows, list) or not rows:
                    raise ValueError(f"{group[1][0]}: table {table[0]} has no values")
                values += [float(value) for value in " ".join(rows).replace(",", " ").split()]
            arcs.append((timing[2].get("timing_type", "combinational"), timing[2].get("related_pin"), values))
        # the clock pin's own latency arcs have no related pin
        if group[1][0] == "clk":
            arcs = [(kind, "clk" if kind.endswith("clock_tree_path") and related is None else related, values)
                    for kind, related, values in arcs]
        pins[group[1][0]] = (group[2].get("direction", direction), arcs)

    for group in cells[0][3]:
        if group[0] == "pin":
            add(group, None)
        elif group[0] == "bus":
            for bit in (inner for inner in group[3] if inner[0] == "pin"):
                add(bit, group[2].get("direction"))
    return pins


def write_wrapper(pins, supplies, level, path):
    """A netlist with the model as its only instance, its ports named as the model's signal pins."""
    buses = {}
    scalars = []
    for pin, (direction, arcs) in pins.items():
        if pin in supplies:
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), (direction, []))[1].append(int(match.group(2)))
        else:
            scalars.append((pin, direction))
    ports = [(name, direction, f"[{max(bits)}:{min(bits)}] ") for name, (direction, bits) in buses.items()]
    ports += [(name, direction, "") for name, direction in scalars]
    lines = [f"module {level}_model ({', '.join(name for name, direction, width in ports)});"]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    connections = ", ".join(f".{name}({name})" for name, direction, width in ports)
    lines += [f"  {level} u_model ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def compare_ports(level, corner, flat, model):
    """Setup and hold slack of every port, flat against the model."""
    flat_ports = {row[1]: row for row in flat if row[0] in ("input", "output")}
    model_ports = {row[1]: row for row in model if row[0] in ("input", "output")}
    problems = [f"{port} only {'flat' if port in flat_ports else 'in the model'}"
                for port in sorted(set(flat_ports) ^ set(model_ports))]
    worst = (0.0, "")
    compared = 0
    for port in sorted(set(flat_ports) & set(model_ports)):
        for column, side in ((2, "setup"), (3, "hold")):
            ours, theirs = model_ports[port][column], flat_ports[port][column]
            if (ours == "-") != (theirs == "-"):
                problems.append(f"{port} {side}: {theirs} flat, {ours} in the model")
                continue
            if ours == "-":
                continue
            compared += 1
            difference = float(ours) - float(theirs)
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {side}")
            if abs(difference) > TOLERANCE:
                problems.append(f"{port} {side}: {float(theirs):.3f} ns flat, {float(ours):.3f} ns in the model")
    check(f"{level} liberty timing {corner}", not problems,
          f"{len(problems)} off, such as {'; '.join(problems[:4])}" if problems else
          f"{compared} port slacks within {worst[0]:+.3f} ns ({worst[1] or 'all equal'}) of flat timing,"
          f" limit {TOLERANCE:.3f} ns")


# checks of one level

def check_level(level, args, groups, pool):
    views = Path(args.views)
    work = Path(args.work) / level
    layout = Path(args.slice_layout if level == "siena_slice" else args.top_layout)
    work.mkdir(parents=True, exist_ok=True)
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    names += [f"{level}_{corner}.lib" for corner in ("slow", "typ", "fast")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not (views / level / name).exists()]
    missing += [str(path) for path in (layout.with_suffix(".odb"), layout.with_suffix(".gds")) if not path.exists()]
    if not check(f"{level} views", not missing, f"missing {' '.join(missing)}" if missing else
                 f"{len(names)} files in {views / level}"):
        return

    # sessions
    # Flat timing of the top reads the slice's netlist, so it needs the slice's libraries too.
    libraries = orfs_variables(level, args.top_variant, ["SLOW_LIB_FILES", "FAST_LIB_FILES"])
    flat_libraries = {}
    for corner in CORNERS:
        key = f"{corner.upper()}_LIB_FILES"
        paths = libraries[key]
        if level == "siena_acq":
            paths = paths + orfs_variables("siena_slice", args.top_variant, [key])[key]
        flat_libraries[corner] = " ".join(dict.fromkeys(lib for lib in paths if not Path(lib).name.startswith("siena_slice")))
    sessions = {}
    table = work / "pins.tsv"
    pins_run = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "flow/tcl/handoff_check_pins.tcl"],
                   work / "pins.log", table, {"PINS_DATABASE": str(layout.with_suffix(".odb")), "PINS_TABLE": str(table)})
    try:
        units, size, database = read_database_pins(table)
    except (ValueError, StopIteration) as error:
        check(f"{level} database pins", False, f"{error}, see {work / 'pins.log'}")
        return
    if not check(f"{level} database pins", pins_run, f"read from {layout.with_suffix('.odb')}" if pins_run else
                 f"the session ended with an error, see {work / 'pins.log'}"):
        return
    supplies = {pin for pin, entry in database.items() if entry["use"] in ("POWER", "GROUND")}
    models = {}
    if {"liberty", "netlist", "spef"} & groups:
        for corner in CORNERS:
            try:
                models[corner] = liberty_pins(read_liberty(views / level / f"{level}_{corner}.lib"), level)
            except (ValueError, IndexError) as error:
                check(f"{level} liberty {corner}", False, str(error))
                continue
            wrapper = work / f"model_{corner}.v"
            write_wrapper(models[corner], supplies, level, wrapper)
            for role in ("flat", "model"):
                table = work / f"ports_{role}_{corner}.tsv"
                environment = {"PORTS_ROLE": role, "PORTS_LEVEL": level, "PORTS_CORNER": corner,
                               "PORTS_VIEWS": str(views), "PORTS_TABLE": str(table), "PORTS_WRAPPER": str(wrapper),
                               "PORTS_SDC": f"constraints/{level}.sdc", "PORTS_LIBRARIES": flat_libraries[corner]}
                sessions[f"ports_{role}_{corner}"] = (table, pool.submit(
                    run, ["sta", "-exit", "-no_splash", "flow/tcl/handoff_check_ports.tcl"],
                    work / f"ports_{role}_{corner}.log", table, environment))
    if "sdc" in groups:
        for mode in MODES:
            for source in ("committed", "handoff"):
                table = work / f"slack_{mode}_{source}.tsv"
                environment = {"SLACK_LEVEL": level, "SLACK_MODE": mode, "SLACK_SOURCE": source,
                               "SLACK_TABLE": str(table), "SLACK_NETLIST": str(views / level / f"{level}.v"),
                               "SLACK_PARASITICS": str(views / level / f"{level}.spef"),
                               "SLACK_SDC": (f"constraints/{level}.sdc" if source == "committed"
                                             else str(views / level / f"{level}_{mode}.sdc")),
                               "SLACK_LIBRARIES_SLOW": " ".join(libraries["SLOW_LIB_FILES"]),
                               "SLACK_LIBRARIES_FAST": " ".join(libraries["FAST_LIB_FILES"])}
                sessions[f"slack_{mode}_{source}"] = (table, pool.submit(
                    run, ["sta", "-exit", "-no_splash", "flow/tcl/handoff_check_slack.tcl"],
                    work / f"slack_{mode}_{source}.log", table, environment))

    tables = {}
    for key, (table, future) in sessions.items():
        ended = future.result()
        try:
            tables[key] = read_table(table)
        except ValueError as error:
            check(f"{level} session {key}", False, f"{error}, see {work / (key + '.log')}")
            continue
        if not ended:
            check(f"{level} session {key}", False, f"ended with an error, see {work / (key + '.log')}")

    # LEF and GDS
    if {"lef", "gds"} & groups:
        try:
            check_lef(level, views, work / "pins.tsv", layout.with_suffix(".gds"))
        except (ValueError, OSError, RuntimeError) as error:
            check(f"{level} lef", False, str(error))

    # netlist and parasitics
    flat = {corner: tables.get(f"ports_flat_{corner}") for corner in CORNERS}
    if "netlist" in groups and flat["slow"] is not None:
        ports = {row[1]: row[0] for row in flat["slow"] if row[0] in ("input", "output")}
        ports["clk"] = "input"
        signals = {pin: entry["direction"].lower() for pin, entry in database.items() if entry["use"] in ("SIGNAL", "CLOCK")}
        problems = [f"{port} {ports.get(port)} in the netlist, {signals.get(port)} in the database"
                    for port in sorted(set(ports) | set(signals)) if ports.get(port) != signals.get(port)]
        log = work / "ports_flat_slow.log"
        problems += [line.strip() for line in log.read_text().splitlines() if "black box" in line][:3]
        instances = next((row for row in flat["slow"] if row[0] == "instances"), ["instances", "0", "0"])
        if level == "siena_acq" and instances[2] != "4":
            problems.append(f"{instances[2]} slice instances linked, not 4")
        check(f"{level} netlist", not problems, "; ".join(problems[:5]) if problems else
              f"{len(ports)} ports as the database's signal pins, {instances[1]} instances linked"
              + (f" with {instances[2]} slices from the slice's netlist" if level == "siena_acq" else ""))
    if "spef" in groups:
        header = (views / level / f"{level}.spef").open().read(2000)
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', header, re.M)
        for corner in CORNERS:
            if flat[corner] is None:
                continue
            row = next((row for row in flat[corner] if row[0] == "unannotated"), None)
            problems = []
            if row is None:
                problems.append("no annotation count")
            elif row[1] != "0":
                problems.append(f"{row[1]} loaded drivers without parasitics, such as {row[2]}")
            if not design or design.group(1) != level:
                problems.append(f"*DESIGN is {design.group(1) if design else 'missing'}")
            check(f"{level} spef {corner}", not problems, "; ".join(problems) if problems else
                  "every loaded driver annotated" + (", slices from the slice's SPEF" if level == "siena_acq" else ""))

    # Liberty
    if "liberty" in groups:
        for corner in CORNERS:
            if corner not in models or flat[corner] is None or tables.get(f"ports_model_{corner}") is None:
                check(f"{level} liberty timing {corner}", False, "no port timing from both sessions")
                continue
            ports = {row[1]: row[0] for row in flat[corner] if row[0] in ("input", "output")}
            ports["clk"] = "input"
            pins = {pin: direction for pin, (direction, arcs) in models[corner].items() if pin not in supplies}
            problems = [f"{pin} {pins.get(pin)} in the model, {ports.get(pin)} in the netlist"
                        for pin in sorted(set(pins) | set(ports)) if pins.get(pin) != ports.get(pin)]
            arcs = [arc for direction, pin_arcs in models[corner].values() for arc in pin_arcs]
            problems += [f"an arc of type {kind} from {related}" for kind, related, values in arcs
                         if related != "clk" or not values]
            check(f"{level} liberty {corner}", not problems, "; ".join(problems[:5]) if problems else
                  f"{len(pins)} pins as the netlist's ports, {len(arcs)} arcs read")
            compare_ports(level, corner, flat[corner], tables[f"ports_model_{corner}"])

    # SDC
    if "sdc" in groups:
        for mode in MODES:
            committed, handoff = tables.get(f"slack_{mode}_committed"), tables.get(f"slack_{mode}_handoff")
            log = work / f"slack_{mode}_handoff.log"
            unmatched = [line for line in (log.read_text().splitlines() if log.exists() else [])
                         if re.search(r"Warning.*(not found|no valid objects)", line)]
            if committed is None or handoff is None:
                check(f"{level} sdc {mode}", False, "no slack from both sessions")
                continue
            problems = [f"unmatched: {line.strip()}" for line in unmatched[:2]]
            figures = []
            for ours, theirs in zip(handoff, committed):
                if ours[:2] != theirs[:2] or "" in (ours[2], theirs[2]):
                    problems.append(f"rows {ours} and {theirs}")
                    continue
                for column in (2, 3):
                    if abs(float(ours[column]) - float(theirs[column])) > SDC_TOLERANCE:
                        problems.append(f"{ours[0]} {ours[1]} {'WNS' if column == 2 else 'TNS'} "
                                        f"{ours[column]} against {theirs[column]}")
                figures.append(f"{ours[0]} {'setup' if ours[1] == 'max' else 'hold'} {float(ours[2]):.3f}")
            if len(handoff) != 4 or len(committed) != 4:
                problems.append("not four rows of slack")
            check(f"{level} sdc {mode}", not problems, "; ".join(problems[:4]) if problems else
                  f"the same slack as the committed SDC ({', '.join(figures)} ns)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--work", help="folder for the check's sessions (default: VIEWS/checks)")
    parser.add_argument("--slice-layout", required=True, help="the slice's signed-off layout, without extension")
    parser.add_argument("--top-layout", required=True, help="the top's signed-off layout, without extension")
    parser.add_argument("--top-variant", required=True)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--only", nargs="+", choices=GROUPS, default=list(GROUPS))
    args = parser.parse_args()
    args.work = args.work or str(Path(args.views) / "checks")

    with ThreadPoolExecutor(THREADS) as pool:
        for level in args.levels:
            # Whatever stops the check of a level is a failure of it.
            try:
                check_level(level, args, set(args.only), pool)
            except Exception as error:
                check(f"{level}", False, f"check stopped: {error!r}")
    if failures:
        print(f"check_handoff: FAIL ({len(failures)} failed: {', '.join(failures)})")
        sys.exit(1)
    print(f"check_handoff: PASS ({', '.join(args.only)} of {', '.join(args.levels)} in {args.views})")


if __name__ == "__main__":
    main()
