#!/usr/bin/env python3
"""Static IR drop shared between the levels: each at most 1.5% per rail, slice and top together at most 3%."""

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVEL_LIMIT = 1.5
TOTAL_LIMIT = 3.0
SHARED_RAILS = ("VDD", "VSS")
SLICES = [f"u_slice{index}" for index in range(4)]


class CheckError(Exception):
    pass


def shown(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(ROOT))
    except ValueError:
        return str(path)


def level(path, top):
    """The run's name, verdict and database, and {rail: figures} from the ir check of one level's report."""
    if not path.is_file():
        raise CheckError(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON ({error})")
    if report.get("top") != top:
        raise CheckError(f"{path} is a report on {report.get('top')}, not {top}")
    if report.get("early"):
        raise CheckError(f"{path} is from an early run, which measures no drop")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise CheckError(f"{path} has no ir check")

    found = {}
    for item in check["items"]:
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        text = item.get("text", "")
        match = re.match(r"\s*([-+\d.eE]+) %\s*\(at most ([\d.]+)\),\s*([-+\d.eE]+) mV at (.+)$", text)
        if not match:
            raise CheckError(f"{path}: no drop for {rail} ({text!r})")
        found[rail] = {"percent": float(match.group(1)), "bar": float(match.group(2)), "mv": float(match.group(3)),
                       "where": match.group(4).strip(), "status": item.get("status", "?")}
    for note in check.get("notes", []):
        for rail, count, layer in re.findall(r"(\w+) over its (\d+) pin shapes on (\w+)", note):
            if rail in found:
                found[rail]["sources"] = f"{count} pin shape{'s' if count != '1' else ''} on {layer}"

    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    return {"name": report.get("name", "?"), "verdict": report.get("verdict", "?"), "ir": check.get("status", "?"),
            "database": ", ".join(databases) or "not listed", "drops": found}


def drop_at_slices(folder, rail, supply):
    """The top's drop at each slice's supply pin, from the solver's voltage file of that rail."""
    path = folder / f"{rail}.voltage.csv"
    if not path.is_file():
        raise CheckError(f"no {path}")
    nominal = supply if rail == "VDD" else 0.0
    found = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            name = row.get("Instance", "").replace("\\", "")
            if name in SLICES and row.get("Terminal") == rail:
                try:
                    found[name] = abs(float(row["Voltage"]) - nominal)
                except ValueError:
                    raise CheckError(f"{path}: unreadable voltage {row['Voltage']!r}")
    missing = [name for name in SLICES if name not in found]
    if missing:
        raise CheckError(f"{path} has no voltage at {rail} of {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=Path, default=ROOT / "build/signoff/siena_slice/report.json")
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/siena_acq/report.json")
    parser.add_argument("--top-ir", type=Path, default=None,
                        help="the top run's ir folder with VDD.voltage.csv and VSS.voltage.csv (default: beside --top)")
    parser.add_argument("--report", type=Path, default=ROOT / "build/handoff/reports/ir_drop.rpt")
    parser.add_argument("--supply", type=float, default=1.2, help="volts")
    args = parser.parse_args()
    top_ir = args.top_ir or args.top.parent / "ir"

    lines = ["Static IR drop of siena_acq and siena_slice", "===========================================", ""]
    failures = []
    try:
        inner = level(args.slice, "siena_slice")
        outer = level(args.top, "siena_acq")
        for rail in SHARED_RAILS:
            for name, found in (("slice", inner), ("top", outer)):
                if rail not in found["drops"]:
                    raise CheckError(f"the {name} report gives no drop on {rail}")
        at_slices = {rail: drop_at_slices(top_ir, rail, args.supply) for rail in SHARED_RAILS}
    except CheckError as error:
        inner = None
        failures.append(str(error))

    if inner:
        for name, found, path in (("slice", inner, args.slice), ("top", outer, args.top)):
            lines.append(f"{name:6} run {found['name']} ({shown(path)}), verdict {found['verdict']}, ir check "
                         f"{found['ir']}, database {found['database']}")
        lines += [f"limits {LEVEL_LIMIT}% a level and {TOTAL_LIMIT}% in all per rail, at {args.supply:g} V",
                  "", "Per level", "---------", ""]
        lines.append(f"{'rail':5} {'level':6} {'drop %':>8} {'mV':>7} {'bar %':>6} {'sign-off':>8}  worst instance, "
                     f"supplies")
        for rail in sorted(set(inner["drops"]) | set(outer["drops"])):
            for name, found in (("slice", inner), ("top", outer)):
                figure = found["drops"].get(rail)
                if not figure:
                    continue
                sources = figure.get("sources", "supplies not stated")
                lines.append(f"{rail:5} {name:6} {figure['percent']:8.4f} {figure['mv']:7.3f} {figure['bar']:6g} "
                             f"{figure['status']:>8}  {figure['where']}, {sources}")
                if figure["percent"] > LEVEL_LIMIT:
                    failures.append(f"{name} {rail} {figure['percent']:.3g}% over {LEVEL_LIMIT}%")

        lines += ["", "Both levels", "-----------", ""]
        lines.append(f"{'rail':5} {'slice %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}  verdict")
        totals = []
        for rail in sorted(set(inner["drops"]) | set(outer["drops"])):
            parts = [found["drops"][rail]["percent"] for found in (inner, outer) if rail in found["drops"]]
            total = sum(parts)
            verdict = "pass" if total <= TOTAL_LIMIT else "FAIL"
            slice_text = f"{inner['drops'][rail]['percent']:.4f}" if rail in inner["drops"] else "-"
            top_text = f"{outer['drops'][rail]['percent']:.4f}" if rail in outer["drops"] else "-"
            lines.append(f"{rail:5} {slice_text:>8} {top_text:>8} {total:8.4f} {TOTAL_LIMIT:8g}  {verdict}")
            if total > TOTAL_LIMIT:
                failures.append(f"{rail} {total:.3g}% in total, over {TOTAL_LIMIT}%")
            if rail in SHARED_RAILS:
                totals.append(f"{rail} {total:.3g}%")
        lines += ["", "The sum adds each level's worst drop wherever it lies. VDDA and VSSA exist at the top only,",
                  "and their 12 mV limit is held by the ADC supply report.", "",
                  "Top drop at the slices' supply pins", "-----------------------------------", ""]

        # The slice's worst cell sees the top's drop at its own pins, not the top's worst, so this is the stack
        # as it stands, printed beside the judged sum.
        lines.append(f"{'rail':5} {'instance':9} {'top mV':>7} {'+ slice mV':>10} {'stack %':>8}")
        for rail in SHARED_RAILS:
            for name, drop in sorted(at_slices[rail].items()):
                stack = 1e3 * drop + inner["drops"][rail]["mv"]
                lines.append(f"{rail:5} {name:9} {1e3 * drop:7.3f} {inner['drops'][rail]['mv']:10.3f} "
                             f"{100 * stack / 1e3 / args.supply:8.4f}")

    if failures:
        verdict = f"ir_split: FAIL ({'; '.join(failures)})"
    else:
        verdict = (f"ir_split: PASS (slice and top together {', '.join(totals)}, limit {TOTAL_LIMIT}%; "
                   f"each level within {LEVEL_LIMIT}%)")
    lines += ["", verdict, ""]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines))
    print("\n".join(lines[3:]))
    print(f"report: {shown(args.report)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
