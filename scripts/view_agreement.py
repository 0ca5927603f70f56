#!/usr/bin/env python3
"""The flow's worst endpoints against sign-off's, from scripts/view_agreement.tcl and a signoff run."""

import argparse
import math
import sys
from pathlib import Path

# sign-off's corner for each check, and the flow's name for it
CHECKS = {
    "max": ("setup", "slow", "slow_1p08V_125C"),
    "min": ("hold", "fast", "fast_1p32V_m40C"),
}


class Unreadable(Exception):
    pass


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line_number}: '{text}' is no number")
    if not math.isfinite(value):
        raise Unreadable(f"{path}:{line_number}: '{text}' is no finite number")
    return value


def add_slack(table, side, role, endpoint, startpoint, slack):
    # The flow's database may keep the escaped slashes of kept modules, which
    # sign-off's export takes out, so names are compared without them.
    key = (role, endpoint.replace("\\", ""))
    if key not in table[side] or slack < table[side][key][0]:
        table[side][key] = (slack, startpoint.replace("\\", ""))


def read_flow(path, mode):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    table = {"max": {}, "min": {}}
    period = None
    references = []
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if ended:
            raise Unreadable(f"{path}:{line_number}: line after the end")
        if fields[0] == "mode" and len(fields) == 4:
            if fields[1] != mode:
                raise Unreadable(f"{path}:{line_number}: mode {fields[1]}, expected {mode}")
            period = number(fields[3], path, line_number)
        elif fields[0] == "reference" and len(fields) == 3:
            references.append(fields[2])
        elif fields[0] == "slack" and len(fields) == 7:
            _, side, corner, role, slack, endpoint, startpoint = fields
            if side not in CHECKS or corner != CHECKS[side][1] or not endpoint:
                raise Unreadable(f"{path}:{line_number}: unparsed line: {line}")
            add_slack(table, side, role, endpoint, startpoint, number(slack, path, line_number))
        elif fields == ["end"]:
            ended = True
        else:
            raise Unreadable(f"{path}:{line_number}: unparsed line: {line}")
    if not ended:
        raise Unreadable(f"{path}: no end line, the session stopped early")
    if period is None:
        raise Unreadable(f"{path}: no mode line")
    for side in CHECKS:
        if not table[side]:
            raise Unreadable(f"{path}: no {side} endpoints")
    return period, references, table


def read_signoff(path, side):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    table = {"max": {}, "min": {}}
    period = None
    references = []
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in CHECKS or not fields[5]:
                raise Unreadable(f"{path}:{line_number}: unparsed line: {line}")
            _, check_side, role, _, slack, endpoint, startpoint = fields
            add_slack(table, check_side, role, endpoint, startpoint, number(slack, path, line_number))
        elif fields[0] == "clock" and len(fields) >= 3 and fields[1] == "clk":
            period = number(fields[2], path, line_number)
        elif fields[0] == "reference" and len(fields) >= 3:
            references.append(fields[2])
        elif fields == ["end"]:
            ended = True
    if not ended:
        raise Unreadable(f"{path}: no end line, the sign-off session stopped early")
    if period is None:
        raise Unreadable(f"{path}: no period for clk")
    if not table[side]:
        raise Unreadable(f"{path}: no {side} endpoints")
    return period, references, table[side]


def worst(table, count):
    return sorted(table, key=lambda key: (table[key][0], key))[:count]


def compare(mode, side, flow, signoff, count, tolerance):
    flow_ranks = {key: rank for rank, key in enumerate(worst(flow, count), 1)}
    signoff_ranks = {key: rank for rank, key in enumerate(worst(signoff, count), 1)}
    keys = sorted(set(flow_ranks) | set(signoff_ranks),
                  key=lambda key: min(flow.get(key, (math.inf,))[0], signoff.get(key, (math.inf,))[0]))
    rows = []
    misses = 0
    for key in keys:
        role, endpoint = key
        flow_slack = flow[key][0] if key in flow else None
        signoff_slack = signoff[key][0] if key in signoff else None
        if flow_slack is None or signoff_slack is None:
            difference = None
            result = "MISS (not in the flow's view)" if flow_slack is None else "MISS (not in sign-off's)"
        else:
            difference = flow_slack - signoff_slack
            result = "ok" if abs(difference) <= tolerance else "MISS"
        misses += result != "ok"
        rows.append((flow_ranks.get(key, ""), signoff_ranks.get(key, ""), role, endpoint,
                     flow_slack, signoff_slack, difference, result))

    common = set(flow) & set(signoff)
    largest = max(sorted(common), key=lambda key: abs(flow[key][0] - signoff[key][0]), default=None)
    return rows, misses, common, largest


def figure(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, default=Path("build/checks/view_agreement"),
                        help="folder with view_MODE.tsv from scripts/view_agreement.tcl")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/siena_acq/timing"),
                        help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--fraction", type=float, default=0.02, help="tolerance as a fraction of the period")
    parser.add_argument("--tolerance", type=float, help="tolerance in ns, in place of the fraction")
    arguments = parser.parse_args()

    failures = []
    for mode in arguments.modes:
        try:
            period, flow_references, flow = read_flow(arguments.flow / f"view_{mode}.tsv", mode)
            checks = {}
            for side, (_, _, corner) in CHECKS.items():
                checks[side] = read_signoff(arguments.signoff / mode / corner / "sta.tsv", side)
        except Unreadable as error:
            print(f"view_agreement: {mode}: {error}")
            failures.append(f"{mode}: {error}")
            continue

        tolerance = arguments.tolerance if arguments.tolerance is not None else arguments.fraction * period
        for side, (word, flow_corner, corner) in CHECKS.items():
            signoff_period, signoff_references, signoff = checks[side]
            if abs(signoff_period - period) > 1e-6:
                failures.append(f"{mode} {word}: period {period} ns in the flow, {signoff_period} ns in sign-off")
                continue
            rows, misses, common, largest = compare(mode, side, flow[side], signoff, arguments.count, tolerance)

            print(f"\n{mode}, {word} at {flow_corner} ({corner}), period {period:.3f} ns, "
                  f"tolerance {tolerance:.3f} ns")
            print(f"  flow's port reference {', '.join(flow_references) or 'none'}; "
                  f"sign-off's {', '.join(signoff_references) or 'none'}")
            print(f"  {'flow':>4} {'sign':>4}  {'check':<12} {'endpoint':<64} {'flow':>8} {'signoff':>8} "
                  f"{'diff':>7}  result")
            for flow_rank, signoff_rank, role, endpoint, flow_slack, signoff_slack, difference, result in rows:
                print(f"  {flow_rank:>4} {signoff_rank:>4}  {role:<12} {endpoint:<64} {figure(flow_slack):>8} "
                      f"{figure(signoff_slack):>8} {figure(difference):>7}  {result}")
            print(f"  {len(common)} endpoints in both views, {len(flow[side]) - len(common)} in the flow's alone, "
                  f"{len(signoff) - len(common)} in sign-off's alone")
            if largest is not None:
                difference = flow[side][largest][0] - signoff[largest][0]
                print(f"  largest difference over all of them: {difference:+.3f} ns at {largest[1]} ({largest[0]})")
            if misses:
                failures.append(f"{mode} {word}: {misses} of {len(rows)} endpoints outside {tolerance:.3f} ns")

    if failures:
        print(f"\nview_agreement: FAIL ({'; '.join(failures)})")
        return 1
    limit = f"{arguments.tolerance:g} ns" if arguments.tolerance is not None else f"{arguments.fraction:.0%} of the period"
    print(f"\nview_agreement: PASS (worst {arguments.count} setup and hold endpoints of {', '.join(arguments.modes)} "
          f"within {limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
