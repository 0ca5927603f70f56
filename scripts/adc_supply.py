#!/usr/bin/env python3
"""ADC supply route from the south-edge pins to the ADC: straps, vias, DC current density and drop."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
TOP_RESULTS = ROOT / "build/top/results/ihp-sg13g2/siena_acq/base"
SIGNOFF = ROOT / "build/signoff/siena_acq"

RAILS = {"VDDA": "power", "VSSA": "ground"}
ADC = "u_adc"

GEOMETRY_TCL = """\
read_db {%(odb)s}
set block [ord::get_db_block]
set out [open {%(out)s} w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set adc [$block findInst %(adc)s]
if {$adc ne "NULL"} {
  set master [$adc getMaster]
  puts $out "adc [$adc getOrient] [lindex [$adc getLocation] 0] [lindex [$adc getLocation] 1]\
 [$master getWidth] [$master getHeight]"
  foreach name {%(nets)s} {
    set iterm [$adc findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    puts $out "iterm $name [[$iterm getNet] getName]"
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        puts $out "adcpin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
foreach name {%(nets)s} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  puts $out "net $name"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        # A via's cuts are drawn about its origin, not its outline's corner.
        lassign [$box getViaXY] x y
        foreach cut [$via getBoxes] {
          set layer [$cut getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            puts $out "cut $name [$layer getName] [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}]\
 [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
        }
      } else {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach wire [$net getWire] {
    if {$wire ne "NULL"} {
      puts $out "signalwire $name"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
puts $out "units [$block getDbUnitsPerMicron]"
close $out
"""


class CheckError(Exception):
    pass


def shown(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(ROOT))
    except ValueError:
        return str(path)


def lef_layers(path):
    """Per layer of the technology LEF: type, DCCURRENTDENSITY AVERAGE, first WIDTH and resistance, in LEF order."""
    if not path.is_file():
        raise CheckError(f"no technology LEF {path}")
    layers = {}
    order = []
    layer = None
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)\s*$", line):
            layer = match.group(1)
            if layer not in layers:
                order.append(layer)
                layers[layer] = {}
        elif layer and (match := re.match(r"TYPE\s+(\w+)", line)):
            layers[layer]["type"] = match.group(1)
        elif layer and (match := re.match(r"WIDTH\s+([\d.]+)\s*;", line)):
            layers[layer].setdefault("width", float(match.group(1)))
        elif layer and (match := re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", line)):
            layers[layer]["limit"] = float(match.group(1))
        elif layer and (match := re.match(r"RESISTANCE\s+RPERSQ\s+([\d.]+)\s*;", line)):
            layers[layer]["rpersq"] = float(match.group(1))
        elif layer and (match := re.match(r"RESISTANCE\s+([\d.]+)\s*;", line)):
            layers[layer]["rcut"] = float(match.group(1))
        elif layer and line == f"END {layer}":
            layer = None
    return layers, order


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(report_path, odb):
    """Name of the sign-off run that wrote the analysis, and whether it read this database."""
    if not report_path.is_file():
        raise CheckError(f"no sign-off report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{report_path} is not JSON ({error})")
    if report.get("top") != "siena_acq":
        raise CheckError(f"{report_path} is a report on {report.get('top')}, not siena_acq")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise CheckError(f"{report_path} has no ir check")
    digest = sha256(odb)
    read = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")}
    return {
        "name": report.get("name", "?"),
        "verdict": report.get("verdict", "?"),
        "ir": ir.get("status", "?"),
        "ir_items": [f"{item['name']} {item['status']}: {item.get('text', '')}" for item in ir.get("items", [])
                     if item.get("name", "").split("/")[-1] in RAILS],
        "digest": digest,
        "same": digest in read.values(),
        "read": read,
    }


def transform(orient, x, y, width, height, box):
    """A master's box placed at (x, y) with the orientation (lower-left corner of the placed outline at x, y)."""
    if orient not in ("R0", "MX", "MY", "R180"):
        raise CheckError(f"{ADC} is placed {orient}, which this script does not turn")
    x0, y0, x1, y1 = box
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def read_geometry(odb, work):
    if not odb.is_file():
        raise CheckError(f"no database {odb}")
    work.mkdir(parents=True, exist_ok=True)
    dump = work / "supply_geometry.txt"
    dump.unlink(missing_ok=True)
    script = work / "supply_geometry.tcl"
    script.write_text(GEOMETRY_TCL % {"odb": odb, "out": dump, "nets": " ".join(RAILS), "adc": ADC})
    with open(work / "supply_geometry.log", "w") as log:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"openroad did not run: {error}")
    if result.returncode != 0 or not dump.is_file():
        raise CheckError(f"openroad could not read {odb}, see {work / 'supply_geometry.log'}")

    lines = [line.split() for line in dump.read_text().splitlines() if line.strip()]
    units = next((float(fields[1]) for fields in lines if fields[0] == "units"), None)
    if not units:
        raise CheckError(f"no database units in {dump}")

    def microns(values):
        return tuple(int(value) / units for value in values)

    geometry = {"die": None, "adc": None, "rails": {rail: {"wire": [], "cut": [], "pin": [], "adc": [],
                                                          "iterm": None, "signal": False} for rail in RAILS}}
    seen = set()
    placement = None
    for fields in lines:
        kind = fields[0]
        if kind == "die":
            geometry["die"] = microns(fields[1:5])
        elif kind == "adc":
            placement = (fields[1], *microns(fields[2:6]))
        elif kind == "iterm":
            geometry["rails"][fields[1]]["iterm"] = fields[2]
        elif kind == "adcpin":
            if placement is None:
                raise CheckError(f"{dump}: an ADC pin before the ADC's placement")
            box = transform(*placement, microns(fields[3:7]))
            geometry["rails"][fields[1]]["adc"].append((fields[2], *box))
        elif kind == "net":
            seen.add(fields[1])
        elif kind == "signalwire":
            geometry["rails"][fields[1]]["signal"] = True
        elif kind in ("wire", "pin"):
            geometry["rails"][fields[1]][kind].append((fields[2], *microns(fields[3:7])))
        elif kind == "cut":
            geometry["rails"][fields[1]]["cut"].append((fields[2], *microns(fields[3:11])))
        elif kind != "units":
            raise CheckError(f"{dump}: unread line {' '.join(fields)}")

    if geometry["die"] is None:
        raise CheckError(f"{odb} has no die area")
    if placement is None:
        raise CheckError(f"{odb} has no instance {ADC}")
    geometry["adc"] = placement
    for rail, shapes in geometry["rails"].items():
        if rail not in seen:
            raise CheckError(f"{odb} has no net {rail}")
        if shapes["iterm"] != rail:
            raise CheckError(f"{ADC}/{rail} is on net {shapes['iterm']}, not {rail}")
        if not shapes["wire"]:
            raise CheckError(f"{odb} has no {rail} wires")
        if not shapes["pin"]:
            raise CheckError(f"{odb} has no {rail} pin")
        if not shapes["adc"]:
            raise CheckError(f"{ADC} has no {rail} pin shape")
    return geometry


def inside(x, y, box, margin=0.001):
    _, x0, y0, x1, y1 = box[:5]
    return x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin


def touch(first, second, margin=0.001):
    return (first[1] <= second[3] + margin and second[1] <= first[3] + margin
            and first[2] <= second[4] + margin and second[2] <= first[4] + margin)


def overlap(first, second):
    return (max(first[1], second[1]), max(first[2], second[2]), min(first[3], second[3]), min(first[4], second[4]))


def box_text(box):
    return f"({box[1]:.2f}, {box[2]:.2f}) to ({box[3]:.2f}, {box[4]:.2f})"


def route(rail, shapes, layers, order):
    """Shortest chain of shapes from a block pin to the ADC's pin; vias are groups of cuts with one outline."""
    nodes = [("pin", box) for box in shapes["pin"]]
    nodes += [("strap", box) for box in shapes["wire"]]
    nodes += [("adc", box) for box in shapes["adc"]]
    vias = {}
    for cut in shapes["cut"]:
        vias.setdefault((cut[0], *cut[5:9]), []).append(cut[:5])
    via_base = len(nodes)
    nodes += [("via", key, cuts) for key, cuts in vias.items()]

    def metals_of(cut_layer):
        index = order.index(cut_layer)
        below = next(name for name in reversed(order[:index]) if layers[name].get("type") == "ROUTING")
        above = next(name for name in order[index + 1:] if layers[name].get("type") == "ROUTING")
        return below, above

    neighbours = {index: [] for index in range(len(nodes))}
    for first in range(via_base):
        for second in range(first + 1, via_base):
            if nodes[first][1][0] == nodes[second][1][0] and touch(nodes[first][1], nodes[second][1]):
                neighbours[first].append(second)
                neighbours[second].append(first)
    for index in range(via_base, len(nodes)):
        metals = metals_of(nodes[index][1][0])
        for other in range(via_base):
            box = nodes[other][1]
            if box[0] in metals and any(touch((box[0], *cut[1:]), box) for cut in nodes[index][2]):
                neighbours[index].append(other)
                neighbours[other].append(index)

    starts = [index for index, node in enumerate(nodes) if node[0] == "pin"]
    previous = {index: None for index in starts}
    queue = deque(starts)
    end = None
    while queue:
        index = queue.popleft()
        if nodes[index][0] == "adc":
            end = index
            break
        for other in neighbours[index]:
            if other not in previous:
                previous[other] = index
                queue.append(other)
    if end is None:
        raise CheckError(f"{rail}: no chain of wires and vias joins the block pin to the pin of {ADC}")
    chain = []
    while end is not None:
        chain.append(end)
        end = previous[end]
    return [nodes[index] for index in reversed(chain)]


def chain_figures(chain, cuts, layers):
    """Resistance of the chain between the pins' inner edges, wire by wire and via by via."""
    # Every cut between the two shapes of a layer change counts, whether the vias are one array or single cuts
    # side by side, and their outline is where the current enters or leaves the straps.
    contacts = {}
    for position, node in enumerate(chain):
        if node[0] == "via":
            below, above = chain[position - 1][1], chain[position + 1][1]
            joining = [cut[:5] for cut in cuts
                       if cut[0] == node[1][0] and touch(cut[:5], below) and touch(cut[:5], above)]
            contacts[position] = (node[1][0], min(cut[1] for cut in joining), min(cut[2] for cut in joining),
                                  max(cut[3] for cut in joining), max(cut[4] for cut in joining), len(joining),
                                  f"{below[0]} and {above[0]}")

    rows = []
    for position, node in enumerate(chain):
        kind, box = node[0], node[1]
        if kind == "via":
            layer, *_, count, between = contacts[position]
            rows.append({"kind": "via", "layer": layer, "cuts": count, "between": between,
                         "ohms": layers[layer].get("rcut", 0.0) / count})
            continue
        if kind != "strap":
            continue
        # The current runs from where the strap meets the shape before it to where it meets the one after, so
        # that sets its direction, whatever the strap's aspect ratio.
        regions = [contacts[side][:5] if side in contacts else chain[side][1] for side in (position - 1, position + 1)]
        before, after = (overlap(region, box) for region in regions)
        step_x = abs((after[0] + after[2]) - (before[0] + before[2])) / 2
        step_y = abs((after[1] + after[3]) - (before[1] + before[3])) / 2
        if step_y >= step_x:
            width = box[3] - box[1]
            span = max(0.0, max(before[1], after[1]) - min(before[3], after[3]))
        else:
            width = box[4] - box[2]
            span = max(0.0, max(before[0], after[0]) - min(before[2], after[2]))
        squares = span / width
        rows.append({"kind": "strap", "layer": box[0], "width": width, "span": span, "squares": squares,
                     "ohms": squares * layers[box[0]].get("rpersq", 0.0)})
    return rows


def read_rows(path, columns):
    if not path.is_file():
        raise CheckError(f"no {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise CheckError(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise CheckError(f"{path} has no column {', '.join(missing)}")
    return rows


def segments(rail, folder, shapes, layers, order):
    """Every segment of the solver's current file with its width, density and the limit of its layer or cut."""
    columns = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
               "Node1 Y location", "Current"]
    found = []
    source_current = 0.0
    for row in read_rows(folder / f"{rail}.current.csv", columns):
        try:
            first = (row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"]))
            second = (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))
            amperes = abs(float(row["Current"]))
        except ValueError:
            raise CheckError(f"{rail}.current.csv: unreadable row {row}")
        # Current enters where a segment leaves a pin. Between two pin nodes it is zero.
        at_pin = [any(pin[0] == node[0] and inside(*node[1:], pin) for pin in shapes["pin"])
                  for node in (first, second)]
        if at_pin.count(True) == 1:
            source_current += amperes

        if first[0] == second[0]:
            # A segment's width is taken across its main direction, from the narrowest wire that holds an end.
            layer = first[0]
            if "limit" not in layers.get(layer, {}):
                raise CheckError(f"no DCCURRENTDENSITY for {layer} in the technology LEF")
            along_y = abs(second[2] - first[2]) >= abs(second[1] - first[1])
            holding = [wire for wire in shapes["wire"] + shapes["adc"] if wire[0] == layer
                       and (inside(*first[1:], wire) or inside(*second[1:], wire))]
            if not holding:
                raise CheckError(f"{rail}: no {layer} wire under the segment {first[1:]} to {second[1:]}")
            width = min((wire[3] - wire[1]) if along_y else (wire[4] - wire[2]) for wire in holding)
            density = 1e3 * amperes / width
            limit = layers[layer]["limit"]
            found.append({"layer": layer, "first": first, "second": second, "amperes": amperes, "size": f"{width:g} um",
                          "density": f"{density:.3f} mA/um", "limit": f"{limit:g} mA/um", "share": density / limit})
        else:
            # The cut layer lies between the two metals in the LEF's order.
            low, high = sorted((order.index(first[0]), order.index(second[0])))
            between = [name for name in order[low + 1:high] if layers[name].get("type") == "CUT"]
            if len(between) != 1 or "limit" not in layers[between[0]]:
                raise CheckError(f"{rail}: no single cut layer with a limit between {first[0]} and {second[0]}")
            layer = between[0]
            count = sum(1 for cut in shapes["cut"]
                        if cut[0] == layer and inside(first[1], first[2], (cut[0], *cut[5:9])))
            if count == 0:
                raise CheckError(f"{rail}: no {layer} cut at {first[1:]}")
            per_cut = 1e3 * amperes / count
            limit = layers[layer]["limit"] * layers[layer]["width"] ** 2
            found.append({"layer": layer, "first": first, "second": second, "amperes": amperes,
                          "size": f"{count} cuts", "density": f"{per_cut:.3f} mA a cut",
                          "limit": f"{limit:.3g} mA a cut",
                          "share": per_cut / limit})
    if source_current == 0.0:
        raise CheckError(f"{rail}: no current enters at the pins")
    return found, source_current


def drops(rail, folder, supply):
    nominal = supply if RAILS[rail] == "power" else 0.0
    found = []
    for row in read_rows(folder / f"{rail}.voltage.csv", ["Instance", "Terminal", "Voltage"]):
        if row["Instance"].replace("\\", "") == ADC:
            try:
                found.append((row["Terminal"], abs(float(row["Voltage"]) - nominal)))
            except ValueError:
                raise CheckError(f"{rail}.voltage.csv: unreadable voltage {row['Voltage']!r}")
    if not found:
        raise CheckError(f"{rail}.voltage.csv has no voltage at {ADC}")
    return found


def check_rail(rail, args, geometry, layers, order, lines):
    """Writes one rail's part of the report and returns its failures and its summary."""
    failures = []
    shapes = geometry["rails"][rail]
    die = geometry["die"]
    lines += ["", f"{rail}", "-" * len(rail)]

    # pins and straps
    for pin in shapes["pin"]:
        edge = "south" if abs(pin[2] - die[1]) < 0.001 else "not on the south edge"
        lines.append(f"block pin     {pin[0]} {box_text(pin)}, {pin[3] - pin[1]:g} x {pin[4] - pin[2]:g} um, {edge}")
        if edge != "south":
            failures.append(f"{rail} pin {box_text(pin)} is not on the south edge")
    for wire in shapes["wire"]:
        lines.append(f"strap         {wire[0]} {box_text(wire)}, {wire[3] - wire[1]:g} x {wire[4] - wire[2]:g} um")
    for pin in shapes["adc"]:
        lines.append(f"{ADC} pin     {pin[0]} {box_text(pin)}, {pin[3] - pin[1]:g} x {pin[4] - pin[2]:g} um")
    if shapes["signal"]:
        failures.append(f"{rail} has signal routing besides its straps")
        lines.append("signal wires  the router also put wires on this net")

    # route and its layer changes
    chain = route(rail, shapes, layers, order)
    lines.append("route         " + " -> ".join(
        f"{node[1][0]} {'via' if node[0] == 'via' else node[0]}" for node in chain))
    figures = chain_figures(chain, shapes["cut"], layers)
    changes = [row for row in figures if row["kind"] == "via"]
    if changes:
        for row in changes:
            lines.append(f"layer change  {row['between']} through {row['layer']}: {row['cuts']} cuts, "
                         f"{row['ohms']:.4f} ohm")
    else:
        lines.append(f"layer change  none: the block pin, the strap and the pin of {ADC} are all on "
                     f"{chain[0][1][0]}, so the route has no via")
    resistance = sum(row["ohms"] for row in figures)
    for row in figures:
        if row["kind"] == "strap":
            lines.append(f"strap span    {row['layer']} {row['width']:g} um wide, {row['span']:.2f} um long between "
                         f"its contacts ({row['squares']:.3f} squares at {layers[row['layer']].get('rpersq', 0):g} "
                         f"ohm), {row['ohms']:.4f} ohm")

    # solver segments
    found, source_current = segments(rail, args.ir, shapes, layers, order)
    lines += ["", f"{'segment (um)':44} {'layer':10} {'mA':>7} {'width':>9} {'density':>16} {'limit':>14} {'use':>6}"]
    for item in found:
        first, second = item["first"], item["second"]
        span = f"({first[1]:.2f}, {first[2]:.2f}) to ({second[1]:.2f}, {second[2]:.2f})"
        lines.append(f"{span:44} {item['layer']:10} {1e3 * item['amperes']:7.3f} {item['size']:>9} "
                     f"{item['density']:>16} {item['limit']:>14} {100 * item['share']:5.1f}%")
        if item["share"] > 1.0:
            failures.append(f"{rail} {item['layer']} at {item['density']} over {item['limit']}")
    worst = max(item["share"] for item in found)
    lines.append(f"current from the block pin: {1e3 * source_current:.2f} mA")
    # Densities count only at the ADC's full current, so a lighter analysis fails.
    if source_current < 0.99 * args.current_ma * 1e-3:
        failures.append(f"{rail} analysed at {1e3 * source_current:.2f} mA, below {args.current_ma:g} mA")

    # drop at the ADC
    lines.append("")
    worst_drop = 0.0
    for terminal, drop in drops(rail, args.ir, args.supply):
        millivolts = 1e3 * drop
        verdict = "pass" if millivolts <= args.max_drop_mv else "FAIL"
        lines.append(f"drop at {ADC}/{terminal}: {millivolts:.3f} mV (solver), limit {args.max_drop_mv:g} mV, "
                     f"{verdict}")
        if millivolts > args.max_drop_mv:
            failures.append(f"{rail} drop {millivolts:.3f} mV over {args.max_drop_mv:g} mV")
        worst_drop = max(worst_drop, millivolts)
    lines.append(f"hand estimate between the pins' inner edges: {resistance:.4f} ohm, "
                 f"{1e3 * resistance * source_current:.3f} mV at {1e3 * source_current:.2f} mA (not judged)")
    return failures, f"{rail} {worst_drop:.2f} mV, {100 * worst:.1f}% of the current limit"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", type=Path, default=SIGNOFF / "ir",
                        help="folder with RAIL.current.csv and RAIL.voltage.csv")
    parser.add_argument("--signoff", type=Path, default=SIGNOFF / "report.json",
                        help="report.json of the sign-off run that wrote the analysis")
    parser.add_argument("--odb", type=Path, default=TOP_RESULTS / "6_final.odb", help="database of the same layout")
    parser.add_argument("--lef", type=Path, default=TECH_LEF)
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/adc_supply", help="work folder")
    parser.add_argument("--report", type=Path, default=ROOT / "build/handoff/reports/adc_supply.rpt")
    parser.add_argument("--supply", type=float, default=1.2, help="volts")
    parser.add_argument("--current-ma", type=float, default=22.0, help="the ADC's DC current")
    parser.add_argument("--max-drop-mv", type=float, default=12.0)
    args = parser.parse_args()

    lines = ["ADC supply route of siena_acq", "=============================", ""]
    failures = []
    figures = []
    try:
        layers, order = lef_layers(args.lef)
        for layer in ("TopMetal2", "TopVia2"):
            if "limit" not in layers.get(layer, {}):
                raise CheckError(f"no DCCURRENTDENSITY for {layer} in {args.lef}")
        for rail in RAILS:
            for kind in ("current", "voltage"):
                if not (args.ir / f"{rail}.{kind}.csv").is_file():
                    raise CheckError(f"no {args.ir / f'{rail}.{kind}.csv'}")
        if not args.odb.is_file():
            raise CheckError(f"no database {args.odb}")
        run = signoff_run(args.signoff, args.odb)
        lines += [
            f"layout        {shown(args.odb)} (sha256 {run['digest'][:16]})",
            f"analysis      {shown(args.ir)}, sign-off run {run['name']} (verdict {run['verdict']}, ir {run['ir']})",
            f"limits        {shown(args.lef)}, {args.current_ma:g} mA, {args.max_drop_mv:g} mV a rail at "
            f"{args.supply:g} V",
        ]
        via = layers["TopVia2"]
        lines.append(f"DC limits     TopMetal2 {layers['TopMetal2']['limit']:g} mA/um, TopVia2 {via['limit']:g} mA/um2 "
                     f"({via['limit'] * via['width'] ** 2:.3g} mA a {via['width']:g} um cut)")
        lines += [f"sign-off      {text}" for text in run["ir_items"]]
        if not run["same"]:
            failures.append(f"{args.odb.name} is not the database that {run['name']} analysed")
            lines.append(f"mismatch      the run read {', '.join(run['read']) or 'no database'}")
        geometry = read_geometry(args.odb, args.out)
        orient, x, y, width, height = geometry["adc"]
        lines.append(f"{ADC:13} placed {orient} at ({x:.2f}, {y:.2f}), {width:g} x {height:g} um")
        for rail in RAILS:
            rail_failures, summary = check_rail(rail, args, geometry, layers, order, lines)
            failures += rail_failures
            figures.append(summary)
    except CheckError as error:
        failures.append(str(error))

    if failures:
        verdict = f"adc_supply: FAIL ({'; '.join(failures)})"
    else:
        verdict = f"adc_supply: PASS ({'; '.join(figures)} at {args.current_ma:g} mA)"
    lines += ["", verdict, ""]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines))
    print("\n".join(lines[3:]))
    print(f"report: {shown(args.report)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
