#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed layout's extraction.

Reads the routed DEF of a stage and the SPEF that flow/tcl/extract.tcl wrote
for it (the kit's extraction rules, before any corner scaling). For every
routed signal net it takes the wire length on each layer and the via count
from the DEF, and the net's total capacitance (the *D_NET figure) and the sum
of its resistors from the SPEF. A least-squares fit over all nets then gives
capacitance and resistance per micron of each layer, and resistance per via.
The script writes flow/tcl/wire_rc.tcl, the estimate that the global-route and
ECO stages time with, and prints the fit.

    python3 scripts/wire_rc_fit.py --def ROUTED.def --spef ROUTED.spef \
        --run RUN --out flow/tcl/wire_rc.tcl

It fails on a file it cannot read, a net it cannot match, or a fit that
explains less than 95% of the variance.
"""
import argparse
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIA_LAYERS = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3", "Via4": "Metal4", "TopVia1": "Metal5"}
MIN_LENGTH = 5.0  # um: shorter nets are mostly pin shapes
MIN_R2 = 0.95


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    nets = text[start:text.index("END NETS", start)]
    result = {}
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        clock = "USE CLOCK" in block
        lengths = collections.Counter()
        vias = 0
        at = block.find("+ ROUTED")
        if at >= 0:
            for segment in re.split(r"\bNEW\b", block[at + 8:]):
                tokens = re.findall(
                    r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|\(\s*[-\d\s]+\)|([A-Za-z_][\w.\[\]]*)",
                    segment)
                layer = None
                px = py = None
                for x, y, word in tokens:
                    if word:
                        if layer is None:
                            layer = word
                        elif word not in ("RECT", "MASK", "VIRTUAL"):
                            vias += 1
                        continue
                    if not x:
                        continue  # a RECT's box
                    nx = px if x == "*" else int(x)
                    ny = py if y == "*" else int(y)
                    if px is not None:
                        lengths[layer] += (abs(nx - px) + abs(ny - py)) / units
                    px, py = nx, ny
        result[name] = (lengths, vias, clock)
    return result


def parse_spef(path):
    names = {}
    cap = {}
    res = {}
    c_unit = r_unit = None
    current = None
    in_res = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*D_NET"):
                _, current, total = line.split()[:3]
                cap[current] = float(total)
                res[current] = 0.0
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                current = None
                in_res = False
            elif in_res and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    res[current] += float(fields[3])
            elif current is None and re.match(r"^\*\d+ \S", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
    if c_unit is None or r_unit is None or not cap:
        sys.exit(f"wire_rc_fit: {path} has no units or no nets")
    if c_unit != 1e-12:
        sys.exit(f"wire_rc_fit: {path} is scaled (C_UNIT {c_unit}); give the unscaled extraction")
    to_name = lambda key: names.get(key, key)
    return ({to_name(k): v * c_unit for k, v in cap.items()},
            {to_name(k): v * r_unit for k, v in res.items()})


def fit(rows, values):
    a = np.array(rows)
    y = np.array(values)
    coef = np.linalg.lstsq(a, y, rcond=None)[0]
    predicted = a @ coef
    r2 = 1 - ((y - predicted) ** 2).sum() / ((y - y.mean()) ** 2).sum()
    return coef, r2


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True, help="the run that the files come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routes = parse_def(args.def_file)
    cap, res = parse_spef(args.spef)
    missing = [n for n, (l, v, c) in routes.items() if sum(l.values()) >= MIN_LENGTH and n not in cap]
    if missing:
        sys.exit(f"wire_rc_fit: {len(missing)} routed nets not in the SPEF, e.g. {missing[:3]}")

    rows, c_values, r_values = [], [], []
    totals = {"signal": [0.0, 0.0, 0.0], "clock": [0.0, 0.0, 0.0]}  # length, C, R
    for name, (lengths, vias, clock) in routes.items():
        length = sum(lengths.get(layer, 0.0) for layer in LAYERS)
        if length < MIN_LENGTH:
            continue
        rows.append([lengths.get(layer, 0.0) for layer in LAYERS] + [vias])
        c_values.append(cap[name])
        r_values.append(res[name])
        kind = "clock" if clock else "signal"
        totals[kind][0] += length
        totals[kind][1] += cap[name]
        totals[kind][2] += res[name]

    c_coef, c_r2 = fit([r[:-1] for r in rows], c_values)  # via capacitance goes into the layers
    r_coef, r_r2 = fit(rows, r_values)
    print(f"nets fitted: {len(rows)}")
    print(f"capacitance fit R2 {c_r2:.4f}, resistance fit R2 {r_r2:.4f}")
    for layer, c, r in zip(LAYERS, c_coef, r_coef):
        print(f"  {layer:10s} {c * 1e15:7.4f} fF/um  {r:7.4f} ohm/um")
    print(f"  via        {r_coef[-1]:7.2f} ohm")
    if min(c_r2, r_r2) < MIN_R2:
        sys.exit(f"wire_rc_fit: fit explains too little (R2 {c_r2:.3f} / {r_r2:.3f})")
    if any(c <= 0 for c in c_coef):
        sys.exit("wire_rc_fit: a layer's capacitance came out at zero or below")

    # TopMetal1 carries little wire, so its resistance comes from the fit only
    # where the fit is positive; else from the sheet resistance in the
    # technology LEF (0.021 ohm/sq at 1.64 um).
    resistance = {}
    for layer, r in zip(LAYERS, r_coef):
        resistance[layer] = r if r > 0 else 0.021 / 1.64
    via_r = r_coef[-1]

    with open(args.out, "w") as out:
        out.write(f"""# Wire parasitics for estimates, fitted to the kit's extraction
#
# Generated by scripts/wire_rc_fit.py from the routed layout and extraction of
# run {args.run}; do not edit by hand.
# {len(rows)} nets; capacitance fit R2 {c_r2:.4f}, resistance fit R2 {r_r2:.4f}.
#
# The platform's values give Metal5 0.086 fF/um, where the kit's extraction
# gives about 0.21, and its wire resistance is four to six times the
# extracted one, with 2 ohm a via against 20. Sign-off scales the extracted
# capacitance by corner (1.12 slow, 0.88 fast), and so does this estimate.

namespace eval wire_rc {{
  variable layer_c {{{" ".join(f"{l} {c * 1e12:.6e}" for l, c in zip(LAYERS, c_coef))}}}
  variable layer_r {{{" ".join(f"{l} {resistance[l] * 1e-3:.6e}" for l in LAYERS)}}}
  variable via_r {via_r * 1e-3:.6e}
  variable signal_c {totals['signal'][1] / totals['signal'][0] * 1e12:.6e}
  variable signal_r {totals['signal'][2] / totals['signal'][0] * 1e-3:.6e}
  variable clock_c {totals['clock'][1] / max(totals['clock'][0], 1) * 1e12:.6e}
  variable clock_r {totals['clock'][2] / max(totals['clock'][0], 1) * 1e-3:.6e}
  variable scales {{slow 1.12 fast 0.88 typ 1.0}}
}}

# Layer and wire values for each loaded corner (or the corners given), in the
# Liberty units (kohm, pF, um).
proc set_fitted_wire_rc {{{{corners {{}}}}}} {{
  if {{$corners eq ""}} {{
    set corners $::env(CORNERS)
  }}
  foreach corner $corners {{
    set scale [dict get $wire_rc::scales $corner]
    dict for {{layer c}} $wire_rc::layer_c {{
      set_layer_rc -corner $corner -layer $layer -resistance [dict get $wire_rc::layer_r $layer] \\
        -capacitance [expr {{$c * $scale}}]
    }}
    foreach via {{Via1 Via2 Via3 Via4}} {{
      set_layer_rc -corner $corner -via $via -resistance $wire_rc::via_r
    }}
    set_wire_rc -signal -corner $corner -resistance $wire_rc::signal_r \\
      -capacitance [expr {{$wire_rc::signal_c * $scale}}]
    set_wire_rc -clock -corner $corner -resistance $wire_rc::clock_r \\
      -capacitance [expr {{$wire_rc::clock_c * $scale}}]
  }}
}}
""")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
