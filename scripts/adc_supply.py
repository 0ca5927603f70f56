#!/usr/bin/env python3
"""ADC supply route: DC current density against the technology LEF and drop from the south-edge pins to the ADC."""

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
TOP_RESULTS = ROOT / "build/top/results/ihp-sg13g2/siena_acq/base"

RAILS = {"VDDA": "power", "VSSA": "ground"}
ADC = "u_adc"

GEOMETRY_TCL = """\
read_db {%(odb)s}
set block [ord::get_db_block]
set out [open {%(out)s} w]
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
        foreach cut [$via getBoxes] {
          set layer [$cut getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            puts $out "cut $name [$layer getName] [expr {[$box xMin] + [$cut xMin]}] [expr {[$box yMin] + [$cut yMin]}]\
 [expr {[$box xMin] + [$cut xMax]}] [expr {[$box yMin] + [$cut yMax]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
        }
      } else {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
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


def lef_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer (mA/um for routing, mA/um2 for cuts), layer types, cut widths and order."""
    if not path.is_file():
        raise CheckError(f"no technology LEF {path}")
    limits, types, widths, order = {}, {}, {}, []
    layer = None
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)\s*$", line):
            layer = match.group(1)
            order.append(layer)
        elif layer and (match := re.match(r"TYPE\s+(\w+)", line)):
            types[layer] = match.group(1)
        elif layer and (match := re.match(r"WIDTH\s+([\d.]+)\s*;", line)):
            widths.setdefault(layer, float(match.group(1)))
        elif layer and (match := re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", line)):
            limits[layer] = float(match.group(1))
        elif layer and line == f"END {layer}":
            layer = None
    return limits, types, widths, order


def read_geometry(odb, work):
    if not odb.is_file():
        raise CheckError(f"no database {odb}")
    work.mkdir(parents=True, exist_ok=True)
    dump = work / "supply_geometry.txt"
    script = work / "supply_geometry.tcl"
    script.write_text(GEOMETRY_TCL % {"odb": odb, "out": dump, "nets": " ".join(RAILS)})
    with open(work / "supply_geometry.log", "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], stdout=log,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not dump.is_file():
        raise CheckError(f"openroad could not read {odb}, see {work / 'supply_geometry.log'}")
    lines = [line.split() for line in dump.read_text().splitlines()]
    units = next((float(fields[1]) for fields in lines if fields[0] == "units"), None)
    if not units:
        raise CheckError(f"no database units in {dump}")
    geometry = {rail: {"wire": [], "cut": [], "pin": []} for rail in RAILS}
    seen = set()
    for fields in lines:
        if fields[0] == "net":
            seen.add(fields[1])
        elif fields[0] in ("wire", "pin"):
            geometry[fields[1]][fields[0]].append((fields[2], *[int(value) / units for value in fields[3:7]]))
        elif fields[0] == "cut":
            geometry[fields[1]]["cut"].append((fields[2], *[int(value) / units for value in fields[3:11]]))
    for rail in RAILS:
        if rail not in seen or not geometry[rail]["wire"]:
            raise CheckError(f"{odb} has no {rail} wires")
        if not geometry[rail]["pin"]:
            raise CheckError(f"{odb} has no {rail} pin")
    return geometry


def inside(x, y, box, margin=0.001):
    _, x0, y0, x1, y1 = box[:5]
    return x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin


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


def check_rail(rail, folder, geometry, limits, types, widths, order, supply):
    """Worst current density use per layer, source current and worst drop of one rail."""
    segment_columns = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                       "Node1 Y location", "Current"]
    segments = read_rows(folder / f"{rail}.current.csv", segment_columns)
    pins = read_rows(folder / f"{rail}.voltage.csv", ["Instance", "Terminal", "Voltage"])
    wires = geometry[rail]["wire"]
    cuts = geometry[rail]["cut"]
    sources = geometry[rail]["pin"]

    use = {}
    source_current = 0.0
    for row in segments:
        try:
            first = (row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"]))
            second = (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))
            amperes = abs(float(row["Current"]))
        except ValueError:
            raise CheckError(f"{rail}.current.csv: unreadable row {row}")
        # Current enters where a segment leaves a pin. Between two pin nodes it is zero.
        at_pin = [any(pin[0] == node[0] and inside(*node[1:], pin) for pin in sources) for node in (first, second)]
        if at_pin.count(True) == 1:
            source_current += amperes

        if first[0] == second[0]:
            # A segment's width is taken across its main direction, from the narrowest wire that holds an end.
            layer = first[0]
            if layer not in limits:
                raise CheckError(f"no DCCURRENTDENSITY for {layer} in the technology LEF")
            along_y = abs(second[2] - first[2]) >= abs(second[1] - first[1])
            holding = [wire for wire in wires if wire[0] == layer
                       and (inside(*first[1:], wire) or inside(*second[1:], wire))]
            if not holding:
                raise CheckError(f"{rail}: no {layer} wire under the segment {first[1:]} to {second[1:]}")
            width = min((wire[3] - wire[1]) if along_y else (wire[4] - wire[2]) for wire in holding)
            density = 1e3 * amperes / width
            share = density / limits[layer]
            text = f"{density:.3g} mA/um in {width:g} um (limit {limits[layer]:g})"
        else:
            # The cut layer lies between the two metals in the LEF's order.
            low, high = sorted((order.index(first[0]), order.index(second[0])))
            between = [name for name in order[low + 1:high] if types.get(name) == "CUT"]
            if len(between) != 1 or between[0] not in limits:
                raise CheckError(f"{rail}: no single cut layer with a limit between {first[0]} and {second[0]}")
            layer = between[0]
            count = sum(1 for cut in cuts if cut[0] == layer and inside(first[1], first[2], (cut[0], *cut[5:9])))
            if count == 0:
                raise CheckError(f"{rail}: no {layer} cut at {first[1:]}")
            per_cut = 1e3 * amperes / count
            cut_limit = limits[layer] * widths[layer] ** 2
            share = per_cut / cut_limit
            text = f"{per_cut:.3g} mA in each of {count} cuts (limit {cut_limit:.3g} mA a cut)"
        if layer not in use or share > use[layer][0]:
            use[layer] = (share, text)

    nominal = supply if RAILS[rail] == "power" else 0.0
    drops = []
    for row in pins:
        if row["Instance"].replace("\\", "") == ADC:
            try:
                drops.append(abs(float(row["Voltage"]) - nominal))
            except ValueError:
                raise CheckError(f"{rail}.voltage.csv: unreadable voltage {row['Voltage']!r}")
    if not drops:
        raise CheckError(f"{rail}.voltage.csv has no voltage at {ADC}")
    if source_current == 0.0:
        raise CheckError(f"{rail}: no current enters at the pins")
    return use, source_current, max(drops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", type=Path, default=ROOT / "build/signoff/siena_acq/ir",
                        help="folder with RAIL.current.csv and RAIL.voltage.csv")
    parser.add_argument("--odb", type=Path, default=TOP_RESULTS / "6_final.odb", help="database of the same layout")
    parser.add_argument("--lef", type=Path, default=TECH_LEF)
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/adc_supply")
    parser.add_argument("--supply", type=float, default=1.2, help="volts")
    parser.add_argument("--current", type=float, default=22e-3, help="amperes the ADC draws")
    parser.add_argument("--max-drop", type=float, default=12e-3, help="volts")
    args = parser.parse_args()

    failures = []
    figures = []
    try:
        limits, types, widths, order = lef_limits(args.lef)
        for layer in ("TopMetal2", "TopVia2"):
            if layer not in limits:
                raise CheckError(f"no DCCURRENTDENSITY for {layer} in {args.lef}")
        for rail in RAILS:
            for kind in ("current", "voltage"):
                if not (args.ir / f"{rail}.{kind}.csv").is_file():
                    raise CheckError(f"no {args.ir / f'{rail}.{kind}.csv'}")
        geometry = read_geometry(args.odb, args.out)
        for rail in RAILS:
            use, source_current, drop = check_rail(rail, args.ir, geometry, limits, types, widths, order, args.supply)
            for layer, (share, text) in sorted(use.items()):
                print(f"{rail} {layer}: {text}, {100 * share:.1f}% of the limit")
                if share > 1.0:
                    failures.append(f"{rail} {layer} over its current limit")
            print(f"{rail}: {1e3 * source_current:.2f} mA from the pins, {1e3 * drop:.2f} mV drop at {ADC}")
            # Densities count only at the ADC's full current, so a lighter analysis fails.
            if source_current < 0.99 * args.current:
                failures.append(f"{rail} analysed at {1e3 * source_current:.2f} mA, below {1e3 * args.current:g} mA")
            if drop > args.max_drop:
                failures.append(f"{rail} drop {1e3 * drop:.2f} mV over {1e3 * args.max_drop:g} mV")
            worst = max(share for share, _ in use.values())
            figures.append(f"{rail} {1e3 * drop:.2f} mV, {100 * worst:.1f}% of the current limit")
    except CheckError as error:
        print(f"adc_supply: FAIL ({error})")
        return 1

    if failures:
        print(f"adc_supply: FAIL ({'; '.join(failures)})")
        return 1
    print(f"adc_supply: PASS ({'; '.join(figures)} at {1e3 * args.current:g} mA)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
