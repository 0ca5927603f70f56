#!/usr/bin/env python3
"""Static IR drop shared between the levels: each at most 1.5% per rail, slice and top together at most 3%."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVEL_LIMIT = 1.5
TOTAL_LIMIT = 3.0
SHARED_RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def drops(path, top):
    """{rail: (percent, millivolts)} from the ir check of one level's sign-off report."""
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
        match = re.match(r"\s*([-+\d.eE]+) %.*?,\s*([-+\d.eE]+) mV", item.get("text", ""))
        if not match:
            raise CheckError(f"{path}: no drop for {rail} ({item.get('text', '')!r})")
        found[rail] = (float(match.group(1)), float(match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=Path, default=ROOT / "build/signoff/siena_slice/report.json")
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/siena_acq/report.json")
    args = parser.parse_args()

    try:
        slice_drops = drops(args.slice, "siena_slice")
        top_drops = drops(args.top, "siena_acq")
        for rail in SHARED_RAILS:
            for level, found in (("slice", slice_drops), ("top", top_drops)):
                if rail not in found:
                    raise CheckError(f"the {level} report gives no drop on {rail}")
    except CheckError as error:
        print(f"ir_split: FAIL ({error})")
        return 1

    failures = []
    print(f"{'rail':6} {'slice %':>8} {'top %':>8} {'sum %':>8} {'slice mV':>9} {'top mV':>9}")
    for rail in sorted(set(slice_drops) | set(top_drops)):
        inner = slice_drops.get(rail)
        outer = top_drops.get(rail)
        for level, figure in (("slice", inner), ("top", outer)):
            if figure and figure[0] > LEVEL_LIMIT:
                failures.append(f"{level} {rail} {figure[0]:.3g}% over {LEVEL_LIMIT}%")
        total = inner[0] + outer[0] if inner and outer else None
        if total is not None and total > TOTAL_LIMIT:
            failures.append(f"{rail} {total:.3g}% in total, over {TOTAL_LIMIT}%")
        cells = [f"{inner[0]:.3f}" if inner else "-", f"{outer[0]:.3f}" if outer else "-",
                 f"{total:.3f}" if total is not None else "-", f"{inner[1]:.2f}" if inner else "-",
                 f"{outer[1]:.2f}" if outer else "-"]
        print(f"{rail:6} {cells[0]:>8} {cells[1]:>8} {cells[2]:>8} {cells[3]:>9} {cells[4]:>9}")

    totals = ", ".join(f"{rail} {slice_drops[rail][0] + top_drops[rail][0]:.3g}%" for rail in SHARED_RAILS)
    if failures:
        print(f"ir_split: FAIL ({'; '.join(failures)})")
        return 1
    print(f"ir_split: PASS (slice and top together {totals}, limit {TOTAL_LIMIT}%; each level within {LEVEL_LIMIT}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
