#!/usr/bin/env python3
"""Writes doc/rx_adc.rst, the receive ADC's figures as its view files carry them."""

import argparse
import difflib
import os
import re
import sys
import textwrap
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
NOTE = ROOT / "doc" / "rx_adc.rst"
CELL = "rx_adc"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CELL_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
TOP_SDC = ROOT / "constraints" / "siena_acq.sdc"
GEOMETRY = ROOT / "flow" / "tcl" / "geometry.tcl"
LIMITS = ROOT / "signoff" / "siena_acq.limits.toml"
SHEET = "SIENA-ACQ partition hand-off sheet"
SPEC = "SIENA-ACQ specification"


class NoteError(Exception):
    pass


def number(value, places=4):
    text = f"{value:,.{places}f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def read(path):
    if not path.is_file():
        raise NoteError(f"no {path}")
    return path.read_text()


def find(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise NoteError(f"{where}: no match for {pattern!r}")
    return match


# LEF

def read_lef(path):
    text = read(path)
    body = find(rf"^MACRO {CELL}\n(.*?)^END {CELL}", text, path.name, re.M | re.S).group(1)
    width, height = map(float, find(r"SIZE ([\d.]+) BY ([\d.]+) ;", body, path.name).groups())
    lef = {"width": width, "height": height, "class": find(r"CLASS (\w+) ;", body, path.name).group(1),
           "symmetry": find(r"SYMMETRY ([\w ]+) ;", body, path.name).group(1), "pins": {}, "obstructions": {}}

    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, block = match.groups()
        antenna = re.search(r"ANTENNA(GATE|DIFF)AREA ([\d.]+) LAYER (\w+) ;", block)
        layer = find(r"^      LAYER (\w+) ;", block, name, re.M).group(1)
        rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", block)]
        if len(rects) != 1:
            raise NoteError(f"{path.name}: {name} has {len(rects)} shapes")
        lef["pins"][name] = {
            "direction": find(r"DIRECTION (\w+) ;", block, name).group(1),
            "use": find(r"USE (\w+) ;", block, name).group(1),
            "antenna": (antenna.group(1).lower(), float(antenna.group(2))) if antenna else None,
            "layer": layer,
            "rect": rects[0],
        }
    if not lef["pins"]:
        raise NoteError(f"{path.name}: no pins")

    obstructions = find(r"^  OBS\n(.*?)^  END\n", body, path.name, re.M | re.S).group(1)
    layer = None
    for line in obstructions.splitlines():
        if match := re.match(r"\s+LAYER (\w+) ;", line):
            layer = match.group(1)
            lef["obstructions"][layer] = []
        elif match := re.match(r"\s+RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line):
            lef["obstructions"][layer].append(tuple(map(float, match.groups())))
        elif line.strip():
            raise NoteError(f"{path.name}: unread obstruction line {line.strip()!r}")
    return lef


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# Liberty

def parse_liberty(path):
    """Nested groups as {'kind', 'name', 'attrs', 'groups'}, for Liberty written one statement a line."""
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    text = text.replace("{", "{\n").replace("}", "\n}\n").replace(";", ";\n")
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    for line in (line.strip() for line in text.splitlines()):
        if not line:
            continue
        if match := re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", line):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
            if not stack:
                raise NoteError(f"{path.name}: unbalanced braces")
        elif match := re.match(r"^(\w+)\s*:\s*(.*?)\s*;$", line):
            stack[-1]["attrs"][match.group(1)] = match.group(2).strip('"')
        elif match := re.match(r"^(\w+)\s*\((.*)\)\s*;$", line):
            stack[-1]["attrs"][match.group(1)] = match.group(2)
        else:
            raise NoteError(f"{path.name}: unread line {line!r}")
    if len(stack) != 1:
        raise NoteError(f"{path.name}: unbalanced braces")
    return root


def groups(group, kind, name=None):
    return [child for child in group["groups"] if child["kind"] == kind and (name is None or child["name"] == name)]


def one(group, kind, name=None):
    found = groups(group, kind, name)
    if len(found) != 1:
        raise NoteError(f"{len(found)} {kind} groups {name or ''} in {group['kind']} {group['name']}")
    return found[0]


def values(group):
    return [float(value) for value in group["attrs"]["values"].strip('"').replace('"', "").split(",")]


def constraint(rise, fall):
    if len(set(rise + fall)) == 1:
        return number(rise[0])
    return f"{'/'.join(number(value) for value in rise)} rise, {'/'.join(number(value) for value in fall)} fall"


def optional(group, name):
    return float(group["attrs"][name]) if name in group["attrs"] else None


def read_liberty(path):
    root = parse_liberty(path)
    library = one(root, "library")
    cell = one(library, "cell", CELL)
    figures = {
        "voltage": float(library["attrs"]["nom_voltage"]),
        "temperature": float(library["attrs"]["nom_temperature"]),
        "max_transition": float(library["attrs"]["default_max_transition"]),
        "area": float(cell["attrs"]["area"]),
        "leakage": float(cell["attrs"]["cell_leakage_power"]),
        "leakage_unit": library["attrs"]["leakage_power_unit"],
        "pins": {},
    }
    index = [float(value) for value in
             one(library, "lu_table_template")["attrs"]["index_1"].strip('"').replace('"', "").split(",")]
    figures["load_index"] = index

    def timing(pin_group):
        arcs = {}
        for arc in groups(pin_group, "timing"):
            kind = arc["attrs"]["timing_type"]
            related = arc["attrs"]["related_pin"]
            if kind in ("setup_rising", "hold_rising"):
                arcs[kind] = (related, constraint(values(one(arc, "rise_constraint")),
                                                  values(one(arc, "fall_constraint"))))
            elif kind == "rising_edge":
                arcs[kind] = (related, values(one(arc, "cell_rise")), values(one(arc, "cell_fall")))
            else:
                raise NoteError(f"{path.name}: timing type {kind}")
        return arcs

    for pin in groups(cell, "pin"):
        figures["pins"][pin["name"]] = {"direction": pin["attrs"]["direction"],
                                        "clock": pin["attrs"].get("clock") == "true",
                                        "capacitance": optional(pin, "capacitance"),
                                        "max_capacitance": None, "arcs": timing(pin)}
    for bus in groups(cell, "bus"):
        bus_pin = one(bus, "pin")
        high, low = map(int, find(r"\[(\d+):(\d+)\]", bus_pin["name"], path.name).groups())
        entry = {"direction": bus["attrs"]["direction"], "clock": False,
                 "capacitance": optional(bus, "capacitance"),
                 "max_capacitance": optional(bus, "max_capacitance"),
                 "arcs": timing(bus_pin)}
        for bit in range(low, high + 1):
            figures["pins"][f"{bus['name']}[{bit}]"] = entry
    return figures


# Verilog stub and LVS abstract

def read_stub(path):
    text = read(path)
    if "(* blackbox *)" not in text:
        raise NoteError(f"{path.name} is not marked as a black box")
    ports = {}
    for direction, high, low, name in re.findall(r"(input|output)\s+wire\s+(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise NoteError(f"{path.name}: no ports")
    return ports


def read_cdl(path):
    text = read(path).replace("\n+", " ")
    names = find(rf"^\.SUBCKT {CELL} (.*)$", text, path.name, re.M).group(1).split()
    kinds = dict(re.findall(r"(\S+):([IOB])", " ".join(re.findall(r"^\*\.PININFO (.*)$", text, re.M))))
    if set(names) != set(kinds):
        raise NoteError(f"{path.name}: the subcircuit's pins and its PININFO differ")
    if re.search(r"^[MXRCDQ]", text, re.M):
        raise NoteError(f"{path.name} holds devices")
    return {name.replace("<", "[").replace(">", "]"): kinds[name] for name in names}


# figures outside the views

def read_context():
    site = find(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(CELL_LEF), CELL_LEF.name, re.S)
    sdc = read(TOP_SDC)
    limits = tomllib.loads(read(LIMITS))
    try:
        power = float(limits["power"]["macro_mw"][CELL])
    except KeyError:
        raise NoteError(f"{LIMITS.name} gives no power.macro_mw.{CELL}")
    return {
        "site": tuple(map(float, site.groups())),
        "early": float(find(r"^set_timing_derate -early ([\d.]+)\s*$", sdc, TOP_SDC.name, re.M).group(1)),
        "adc_early": float(find(r"set_timing_derate -early -cell_delay ([\d.]+) \[get_lib_cells \*/rx_adc\]", sdc,
                                TOP_SDC.name).group(1)),
        "keepout": float(find(r"^set adc_keepout ([\d.]+)", read(GEOMETRY), GEOMETRY.name, re.M).group(1)),
        "power_mw": power,
    }


# text

def table(headers, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def paragraph(text):
    return [""] + textwrap.wrap(text, 79, break_on_hyphens=False, break_long_words=False)


def edge(rect, lef):
    if abs(rect[3] - lef["height"]) < 1e-6:
        return "north"
    if abs(rect[1]) < 1e-6:
        return "south"
    return "inside"


def note(views):
    lef = read_lef(views / f"{CELL}.lef")
    libraries = {corner: read_liberty(views / f"{CELL}_{corner}.lib") for corner in CORNERS}
    stub = read_stub(views / f"{CELL}.v")
    cdl = read_cdl(views / f"{CELL}.cdl")
    context = read_context()

    slow, typical = libraries["slow_1p08V_125C"], libraries["typ_1p20V_25C"]
    site_width, row_height = context["site"]
    width, height = lef["width"], lef["height"]
    pins = lef["pins"]
    north = sorted((name for name, pin in pins.items() if edge(pin["rect"], lef) == "north"),
                   key=lambda name: pins[name]["rect"][0])
    centres = [(pins[name]["rect"][0] + pins[name]["rect"][2]) / 2 for name in north]
    pitches = {round(right - left, 4) for left, right in zip(centres, centres[1:])}
    if len(pitches) != 1:
        raise NoteError(f"the north pins are not at one pitch: {sorted(pitches)}")
    pitch = pitches.pop()
    supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    analog = [name for name, pin in pins.items() if pin["use"] == "ANALOG"]

    def latest(corner):
        return libraries[corner]["pins"]["dout[0]"]["arcs"]["rising_edge"][1][0]

    def earliest(corner):
        return latest(corner) * context["adc_early"] / context["early"]

    clock_pin = slow["pins"]["clk"]
    checks = {(libraries[corner]["pins"]["cfg[0]"]["arcs"]["setup_rising"][1],
               libraries[corner]["pins"]["cfg[0]"]["arcs"]["hold_rising"][1]) for corner in CORNERS}
    setup, hold = slow["pins"]["cfg[0]"]["arcs"]["setup_rising"][1], slow["pins"]["cfg[0]"]["arcs"]["hold_rising"][1]
    every = "at every corner" if len(checks) == 1 else "at the slow corner"
    current_ma = context["power_mw"] / typical["voltage"]
    supply_pin = pins[supplies[0]]
    supply_width = supply_pin["rect"][2] - supply_pin["rect"][0]
    lines = [".. Generated by views/adc_note.py from the files in views/, do not edit.", "",
             "Receive ADC views", "================="]
    lines += paragraph(
        f"The receive ADC (master ``{CELL}``, instance ``u_adc``) is the RF team's macro. SIENA-ACQ holds it as a "
        f"black box against the south edge, and we wrote its views from the figures of the {SHEET} (section "
        "Receive ADC) so that the block could be laid out and signed off before the macro exists. This page gives "
        "every figure that the views carry, pin by pin, and where each one comes from, for the RF team to check "
        "against its design. ``views/adc_note.py`` writes the page from the view files, and ``make check-views`` "
        "fails when the two no longer agree.")
    lines += [""] + table(["file", "view"], [
        (f"``{CELL}.lef``", "LEF abstract: outline, pins and obstructions"),
        *[(f"``{CELL}_{corner}.lib``", f"Liberty at {corner}") for corner in CORNERS],
        (f"``{CELL}.v``", "Verilog stub, a black box with the signal ports"),
        (f"``{CELL}.cdl``", "LVS abstract, an empty subcircuit with every pin"),
    ])

    lines += ["", "Outline and keep-out", "--------------------"]
    lines += paragraph(
        f"The macro is {number(width)} x {number(height)} um, class {lef['class']}, symmetry {lef['symmetry']}. "
        f"That is {number(width / site_width)} sites of {number(site_width)} um by {number(height / row_height)} "
        f"rows of {number(row_height)} um, so its edges lie on the standard-cell grid, and the height is the "
        f"sheet's 260 um rounded up to whole rows. Liberty gives the same area ({number(slow['area'])} um2).")
    lines += paragraph(
        "Every routing layer is obstructed over the whole macro except for a clearance around each pin, so "
        "nothing of the block can be routed over it. The placement keep-out is not part of the views. The "
        f"floorplan cuts the rows within {number(context['keepout'])} um of the macro (``adc_keepout`` in "
        "``flow/tcl/geometry.tcl``), and the floorplan check holds the placed design to it.")
    rows = []
    area = width * height
    for layer, rects in lef["obstructions"].items():
        openings = sorted(name for name, pin in pins.items() if pin["layer"] == layer)
        text = "none" if not openings else f"{len(openings)} pins"
        rows.append((layer, f"{100 * union_area(rects) / area:.2f}%", text))
    lines += [""] + table(["layer", "obstructed", "openings"], rows)

    lines += ["", "Pins", "----"]
    lines += paragraph(
        f"The digital pins face north on {pins['clk']['layer']}, {number(pitch)} um apart, with ``clk`` and "
        f"``cfg`` in the middle of the ``dout`` bus. The analog inputs face south on {pins[analog[0]]['layer']}, "
        f"and the supply pins face south on {supply_pin['layer']} ({number(supply_width)} um wide). The x column "
        "is the pin's centre from the macro's west edge, and every pin reaches the macro's edge. Capacitance is "
        "the same at the three corners. The last column names the views that hold the pin (L for LEF, B for "
        "Liberty, V for the stub, C for the LVS abstract with its PININFO kind).")
    rows = []
    for name, pin in pins.items():
        x0, y0, x1, y1 = pin["rect"]
        caps = {libraries[corner]["pins"].get(name, {}).get("capacitance") for corner in CORNERS}
        loads = {libraries[corner]["pins"].get(name, {}).get("max_capacitance") for corner in CORNERS}
        if len(caps) != 1 or len(loads) != 1:
            raise NoteError(f"{name}: pin capacitance differs between the corners")
        liberty = slow["pins"].get(name)
        if liberty is None:
            capacitance, timing = "-", "-"
        elif liberty["direction"] == "output":
            capacitance = f"max load {number(liberty['max_capacitance'])}"
            timing = f"from {liberty['arcs']['rising_edge'][0]}"
        else:
            capacitance = number(liberty["capacitance"])
            if liberty["clock"]:
                timing = "clock"
            elif liberty["arcs"]:
                timing = f"setup, hold to {liberty['arcs']['setup_rising'][0]}"
            else:
                timing = "none"
        antenna = f"{pin['antenna'][0]} {number(pin['antenna'][1])}" if pin["antenna"] else "-"
        held = "L" + ("B" if liberty else "") + ("V" if name in stub else "")
        held += f" C:{cdl[name]}" if name in cdl else ""
        rows.append((f"``{name}``", pin["direction"].lower(), pin["use"].lower(), pin["layer"],
                     edge(pin["rect"], lef), number((x0 + x1) / 2, 2), f"{number(x1 - x0, 2)} x {number(y1 - y0, 2)}",
                     antenna, capacitance, timing, held))
    lines += [""] + table(["pin", "dir", "use", "layer", "edge", "x (um)", "shape (um)", "antenna (um2)",
                           "cap (pF)", "timing", "views"], rows)
    missing = sorted((set(stub) | set(cdl) | set(slow["pins"])) - set(pins))
    if missing:
        raise NoteError(f"pins in other views but not in the LEF: {', '.join(missing)}")

    lines += ["", "Timing", "------"]
    timed = [number(latest(corner) * context["adc_early"], 3) for corner in ("slow_1p08V_125C", "fast_1p32V_m40C")]
    lines += paragraph(
        "``dout`` is launched by the rising edge of ``clk``. OpenSTA keeps one clock-to-output arc for a pin "
        "pair, so each library carries the latest output, and the top level's SDC gives the macro an early cell "
        f"derate of {number(context['adc_early'])} in place of the {number(context['early'])} that every other "
        f"cell gets. The earliest output is therefore the latest times {number(context['adc_early'])} / "
        f"{number(context['early'])}, which is {number(earliest('slow_1p08V_125C'), 3)} ns at the slow corner "
        f"and {number(earliest('fast_1p32V_m40C'), 3)} ns at the fast corner, and timing uses {timed[0]} and "
        f"{timed[1]} ns, with the same {number(100 * (1 - context['early']))}% of on-chip variation as every "
        "other cell. A larger load adds to both, as the table shows for the largest load of "
        f"{number(slow['load_index'][-1])} pF. ``cfg`` is checked {setup} ns before and {hold} ns after the "
        f"rising edge of ``clk`` {every}.")
    rows = []
    for corner in CORNERS:
        library = libraries[corner]
        arc = library["pins"]["dout[0]"]["arcs"]["rising_edge"]
        rows.append((corner, number(library["voltage"]), number(library["temperature"]), number(latest(corner)),
                     number(earliest(corner), 3), f"{number(arc[1][-1])} / {number(arc[2][-1])}",
                     library["pins"]["cfg[0]"]["arcs"]["setup_rising"][1],
                     library["pins"]["cfg[0]"]["arcs"]["hold_rising"][1],
                     number(library["max_transition"]), number(library["leakage"])))
    unit = slow["leakage_unit"].lstrip("0123456789.")
    lines += [""] + table(["corner", "V", "C", "dout latest", "dout earliest", "at max load", "cfg setup",
                           "cfg hold", "max transition", f"leakage ({unit})"], rows)
    lines += paragraph(
        "Times are in ns, and the load column gives the rise and fall delays. ``clk`` is a clock pin of "
        f"{number(clock_pin['capacitance'])} pF, a sink of the main tree with no timing of its own.")

    lines += ["", "Supply", "------"]
    lines += paragraph(
        f"The views carry the supply only as the pins {' and '.join(f'``{name}``' for name in supplies)}, in the "
        "LEF and as bidirectional pins of the LVS abstract. The block connects them to its own south-edge pins "
        "and to nothing else. Liberty has no supply pins, and its leakage is the digital interface's alone. The "
        f"ADC's {number(current_ma, 1)} mA at {number(typical['voltage'])} V reaches the power and IR analysis "
        f"as {number(context['power_mw'])} mW from the top level's sign-off limits (``power.macro_mw.{CELL}`` in "
        "``signoff/siena_acq.limits.toml``). The route's figures are in the run record *ADC supply route*.")

    lines += ["", "Sources", "-------", ""]
    north_start = min(pins[name]["rect"][0] for name in north)
    north_end = max(pins[name]["rect"][2] for name in north)
    budgets = f"{SHEET}, Receive ADC; {SPEC}, Timing budgets"
    lines += table(["figure", "in the views", "source"], [
        ("size", f"{number(width)} x {number(height)} um", f"{SHEET}, Receive ADC (about 420 x 260 um)"),
        ("keep-out", f"every layer obstructed; rows cut within {number(context['keepout'])} um",
         f"{SHEET}, Receive ADC"),
        ("pin sides", "signals north, analog and supply south",
         f"{SHEET}, Receive ADC and Floorplan; {SPEC}, Floorplan"),
        ("``dout`` latest", f"{number(latest('slow_1p08V_125C'))} ns slow", budgets),
        ("``dout`` earliest", f"{number(earliest('slow_1p08V_125C'), 3)} ns slow, "
         f"{number(earliest('fast_1p32V_m40C'), 3)} ns fast", budgets),
        ("``cfg`` setup and hold", f"{setup} and {hold} ns", budgets),
        ("supply", f"{number(current_ma, 1)} mA at {number(typical['voltage'])} V, {' and '.join(supplies)}",
         f"{SHEET}, Receive ADC; {SPEC}, Power"),
        ("``clk`` a tree sink", "clock pin, USE CLOCK", f"{SHEET}, Receive ADC; {SPEC}, Clocking, reset and scan"),
        ("``dout`` width", f"{sum(1 for name in stub if name.startswith('dout['))} bits",
         f"{SPEC}, Samples and chips"),
        ("``cfg`` width", f"{sum(1 for name in stub if name.startswith('cfg['))} bits", "SIENA-ACQ interface, ADC"),
    ])
    lines += paragraph(
        "The remaining figures are our own choices and need the RF team's confirmation: the pin positions (north "
        f"pins from x = {number(north_start, 2)} to {number(north_end, 2)} um), the pin layers and shapes, the "
        "pin capacitances, the antenna areas, the leakage, the latest output at the typical and fast corners "
        "(the slow window scaled by the fast minimum over the slow one, and by the geometric mean of that ratio "
        "and 1 for typical), the delay added by load, the output transitions and the largest load and "
        "transition.")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=HERE)
    parser.add_argument("--out", type=Path, default=NOTE)
    parser.add_argument("--check", action="store_true", help="compare with the committed page instead of writing it")
    arguments = parser.parse_args()

    try:
        text = note(arguments.views)
    except (NoteError, KeyError, ValueError) as error:
        print(f"adc_note: FAIL ({error})")
        return 1

    if arguments.check:
        committed = arguments.out.read_text() if arguments.out.is_file() else ""
        if committed != text:
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                       str(arguments.out), "views/adc_note.py", n=1))
            print(f"adc_note: FAIL ({arguments.out.name} differs from the views)")
            return 1
        print(f"adc_note: PASS ({arguments.out.name} matches the views)")
        return 0
    arguments.out.write_text(text)
    print(f"adc_note: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
