#!/usr/bin/env python3
"""Reads the receive ADC's views in OpenROAD, OpenSTA and Yosys and holds them to its figures."""

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
import make_adc_views as adc  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
CELL_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
CELL_CDL = KIT / "sg13g2_stdcell" / "cdl" / "sg13g2_stdcell.cdl"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_{corner}.lib"
TOP_SDC = HERE.parent / "constraints" / "siena_acq.sdc"

# Figures typed apart from the generator: dout's earliest and latest output after clk (ns), from the hand-off
# sheet at slow and for the fast minimum, the rest as the views choose them.
DOUT_WINDOW = {"slow_1p08V_125C": (1.6, 3.8), "typ_1p20V_25C": (1.2, 2.85), "fast_1p32V_m40C": (0.9, 2.1375)}
CFG_SETUP = 1.5
CFG_HOLD = 0.5
SIZE = (420.0, 260.82)
OCV_EARLY = 0.95

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


def run(command, log, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        check(False, f"{command[0]} did not run: {error}")
        return ""
    log.write_text(result.stdout + result.stderr)
    check(result.returncode == 0, f"{command[0]} exited with {result.returncode}, see {log}")
    for line in (result.stdout + result.stderr).splitlines():
        if re.search(r"\b(ERROR|Error)\b", line) or re.match(r"(\[WARNING|Warning)", line):
            check(False, f"{command[0]}: {line.strip()}")
    return result.stdout


def test_netlist(path):
    # one ADC between eight launch and sixty capture registers
    lines = [
        "module adc_harness (clk, rst_n, cfg_in, data, vin_i_p, vin_i_n, vin_q_p, vin_q_n);",
        "  input clk, rst_n, vin_i_p, vin_i_n, vin_q_p, vin_q_n;",
        "  input [7:0] cfg_in;",
        "  output [59:0] data;",
        "  wire [7:0] cfg;",
        "  wire [59:0] dout;",
        "  rx_adc u_adc (.clk(clk), .cfg(cfg), .dout(dout), .vin_i_p(vin_i_p), .vin_i_n(vin_i_n),"
        " .vin_q_p(vin_q_p), .vin_q_n(vin_q_n));",
    ]
    for bit in range(adc.CFG_BITS):
        lines.append(
            f"  sg13g2_dfrbp_1 u_launch_{bit} (.CLK(clk), .D(cfg_in[{bit}]), .RESET_B(rst_n), .Q(cfg[{bit}]));"
        )
    for bit in range(adc.DOUT_BITS):
        lines.append(
            f"  sg13g2_dfrbp_1 u_capture_{bit} (.CLK(clk), .D(dout[{bit}]), .RESET_B(rst_n), .Q(data[{bit}]));"
        )
    lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


def check_lef(views, build):
    script = build / "read_lef.tcl"
    script.write_text(
        f"""read_lef {TECH_LEF}
read_lef {CELL_LEF}
read_lef {views / 'rx_adc.lef'}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster rx_adc]
puts "SIZE [$master getType] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach layer [$tech getLayers] {{
  if {{[$layer getType] eq "ROUTING"}} {{ puts "ROUTING [$layer getName]" }}
}}
foreach term [$master getMTerms] {{
  foreach pin [$term getMPins] {{
    foreach box [$pin getGeometry] {{
      puts "PIN [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName]\\
 [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\\
 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "OBS [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\\
 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}}

read_liberty {views / 'rx_adc_typ_1p20V_25C.lib'}
read_liberty {str(CELL_LIB).format(corner='typ_1p20V_25C')}
read_verilog {build / 'adc_harness.v'}
link_design adc_harness
write_cdl -masters {{{CELL_CDL} {views / 'rx_adc.cdl'}}} {build / 'adc_harness.cdl'}
exit
"""
    )
    output = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], build / "read_lef.log", build)

    routing = [line.split()[1] for line in output.splitlines() if line.startswith("ROUTING ")]
    pins = {}
    obstructions = {}
    size = None
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (words[1], float(words[2]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pins.setdefault(words[1], []).append((words[2], words[3], words[4], *map(float, words[5:9])))
        elif words[:1] == ["OBS"]:
            obstructions.setdefault(words[1], []).append(tuple(map(float, words[2:6])))

    check(size is not None, "OpenROAD found no rx_adc master")
    if size is None:
        return {}
    kind, width, height = size
    check(kind == "BLOCK", f"class {kind}, not BLOCK")
    check(abs(width - SIZE[0]) < 0.001 and abs(height - SIZE[1]) < 0.001, f"size {width} x {height}")
    check(abs(width / adc.SITE_WIDTH - round(width / adc.SITE_WIDTH)) < 1e-6, f"width {width} off the site grid")
    check(abs(height / adc.ROW_HEIGHT - round(height / adc.ROW_HEIGHT)) < 1e-6, f"height {height} off the rows")
    check(len(routing) == 7, f"technology LEF routing layers: {routing}")

    # every routing layer obstructed, with only the pin openings left
    area = width * height
    for layer in routing:
        boxes = obstructions.get(layer, [])
        covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        check(covered > 0.995 * area, f"{layer} obstruction covers {covered / area:.1%} of the macro")
        for name, shapes in pins.items():
            for _, _, pin_layer, x0, y0, x1, y1 in shapes:
                if pin_layer != layer:
                    continue
                for ox0, oy0, ox1, oy1 in boxes:
                    check(x1 <= ox0 or ox1 <= x0 or y1 <= oy0 or oy1 <= y0, f"{name} lies under a {layer} obstruction")

    # pin sides, layers and uses
    for name, shapes in pins.items():
        direction, use, layer, x0, y0, x1, y1 = shapes[0]
        check(len(shapes) == 1, f"{name} has {len(shapes)} shapes")
        if name.startswith(("clk", "cfg", "dout")):
            check(layer in ("Metal2", "Metal3") and abs(y1 - height) < 0.001, f"{name} not on the north edge")
            centre = (x0 + x1) / 2
            check(abs(centre / 0.48 - round(centre / 0.48)) < 1e-6, f"{name} centre {centre} off the Metal2 tracks")
            check(use == ("CLOCK" if name == "clk" else "SIGNAL"), f"{name} use {use}")
        elif name.startswith("vin"):
            check(layer in ("Metal4", "Metal5", "TopMetal1") and y0 == 0.0, f"{name} not on the south edge")
            check(use == "ANALOG" and direction == "INPUT", f"{name} is {direction} {use}")
        else:
            wide = layer == "TopMetal2" and y0 == 0.0 and x1 - x0 >= 10.0
            check(wide, f"{name} is not a wide TopMetal2 pin on the south edge")
            check((name, use) in (("VDDA", "POWER"), ("VSSA", "GROUND")), f"supply {name} use {use}")

    cdl = (build / "adc_harness.cdl").read_text() if (build / "adc_harness.cdl").exists() else ""
    instance = re.search(r"^Xu_adc (.*?) rx_adc$", cdl.replace("\n+", ""), re.M)
    check(instance is not None, "write_cdl wrote no u_adc instance")
    if instance:
        nets = instance.group(1).split()
        check(len(nets) == len(pins), f"write_cdl gave u_adc {len(nets)} pins for {len(pins)}")
        check(all(not net.startswith("_unconnected") for net in nets[:-2]), "write_cdl left a u_adc signal pin open")
    return {name: shapes[0][0] for name, shapes in pins.items()}


def check_liberty(views, build, corner):
    library = views / f"rx_adc_{corner}.lib"
    script = build / f"read_{corner}.tcl"
    script.write_text(
        f"""read_liberty {str(CELL_LIB).format(corner=corner)}
read_liberty {library}
read_verilog {build / 'adc_harness.v'}
link_design adc_harness
create_clock -name clk -period 10.016 [get_ports clk]
set cell [get_lib_cells rx_adc_{corner}/rx_adc]
puts "CELL [get_property $cell area] [get_property $cell dont_use]"
foreach pin [get_lib_pins rx_adc_{corner}/rx_adc/*] {{
  puts "LIBPIN [get_full_name $pin] [get_property $pin direction] [get_property $pin is_register_clock]\\
 [get_property $pin capacitance]"
}}
report_lib_cell rx_adc_{corner}/rx_adc
report_edges -from u_adc/clk -to u_adc/dout[0]
report_edges -from u_adc/clk -to u_adc/dout[59]
report_edges -from u_adc/clk -to u_adc/cfg[0]
report_edges -from u_adc/clk -to u_adc/cfg[7]
foreach pin {{vin_i_p vin_i_n vin_q_p vin_q_n}} {{
  puts "ANALOG $pin [llength [get_timing_edges -from u_adc/$pin]]"
}}
exit
"""
    )
    output = run(["sta", "-no_init", "-no_splash", "-exit", str(script)], build / f"read_{corner}.log", build)

    pins = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["CELL"]:
            check(abs(float(words[1]) - SIZE[0] * SIZE[1]) < 1.0, f"{corner}: area {words[1]}")
        elif words[:1] == ["LIBPIN"] and words[1] not in ("cfg", "dout"):
            pins[words[1]] = (words[2], words[3] == "1", float(words[4]))
        elif words[:1] == ["ANALOG"]:
            check(words[2:] == ["0"], f"{corner}: {words[1]} has timing arcs")
        elif re.match(r"^ \S+ -> \S+$", line):
            check("vin" not in line, f"{corner}: Liberty arc {line.strip()}")

    check(pins.get("clk", (None, False))[1], f"{corner}: clk is not a clock pin")
    for name, (direction, _, capacitance) in pins.items():
        if direction == "input":
            check(capacitance > 0.0, f"{corner}: {name} has no capacitance")

    # edge reports read 'clk -> dout[0] Reg Clk to Q' then '^ -> ^ min:max'
    edges = {}
    current = None
    for line in output.splitlines():
        header = re.match(r"^clk -> (\S+) (.+)$", line)
        if header:
            current = (header.group(1), header.group(2).strip())
            continue
        value = re.match(r"^\s+\S+ -> \S+ ([-\d.]+):([-\d.]+)", line)
        if value and current:
            edges.setdefault(current, []).extend([float(value.group(1)), float(value.group(2))])

    latest = DOUT_WINDOW[corner][1]
    for bit in ("dout[0]", "dout[59]"):
        delays = edges.get((bit, "Reg Clk to Q"), [])
        check(delays and latest <= min(delays) and max(delays) <= latest + 0.05, f"{corner}: clk to {bit} {delays}")
    for bit in ("cfg[0]", "cfg[7]"):
        check(edges.get((bit, "setup")) and set(edges[(bit, "setup")]) == {CFG_SETUP}, f"{corner}: {bit} setup")
        check(edges.get((bit, "hold")) and set(edges[(bit, "hold")]) == {CFG_HOLD}, f"{corner}: {bit} hold")
    return {name: direction for name, (direction, _, _) in pins.items()}


def check_yosys(views, build):
    # the flow's synthesis reads the Liberty views as blackboxes too
    for library in sorted(views.glob("rx_adc_*.lib")):
        run(["yosys", "-q", "-p", f"read_liberty -lib {library}; stat"], build / f"yosys_{library.stem}.log", build)

    output_json = build / "rx_adc_stub.json"
    run(
        ["yosys", "-q", "-p", f"read_verilog -sv {views / 'rx_adc.v'}; write_json {output_json}"],
        build / "read_stub.log",
        build,
    )
    if not output_json.exists():
        check(False, "Yosys wrote no JSON for the stub")
        return {}
    module = json.loads(output_json.read_text())["modules"].get("rx_adc")
    check(module is not None, "the stub has no module rx_adc")
    if module is None:
        return {}
    check(module["attributes"].get("blackbox") in ("00000000000000000000000000000001", 1), "the stub is not a blackbox")
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        for bit in range(width):
            ports[f"{name}[{bit}]" if width > 1 else name] = port["direction"]
    return ports


def check_cdl(views):
    text = (views / "rx_adc.cdl").read_text()
    check(text.startswith("* Generated by"), "the LVS abstract has no generated title line")
    body = re.search(r"^\.SUBCKT rx_adc (.*?)\n(?!\+)", text, re.M | re.S)
    check(body is not None, "the LVS abstract has no rx_adc subcircuit")
    if body is None:
        return []
    check(re.search(r"^[MXRC]", text, re.M) is None, "the LVS abstract holds devices")
    return [name.replace("<", "[").replace(">", "]") for name in body.group(1).replace("\n+", " ").split()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=HERE)
    parser.add_argument("--build", type=Path, default=HERE.parent / "build" / "views")
    arguments = parser.parse_args()
    views = arguments.views.resolve()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # committed views equal a fresh run of the generator
    fresh = build / "fresh"
    subprocess.run([sys.executable, str(HERE / "make_adc_views.py"), "--out", str(fresh)], check=True)
    for path in sorted(fresh.iterdir()):
        check((views / path.name).exists() and filecmp.cmp(path, views / path.name, shallow=False),
              f"{path.name} differs from the generator's output")
    for path in views.glob("rx_adc*"):
        check(path.read_text().splitlines()[0].find("Generated by views/make_adc_views.py") >= 0,
              f"{path.name} does not say that it is generated")

    test_netlist(build / "adc_harness.v")
    lef_pins = check_lef(views, build)
    stub_pins = check_yosys(views, build)
    cdl_pins = check_cdl(views)

    # the same signal pins and directions in every view
    signal = {name: direction.lower() for name, direction in lef_pins.items() if name not in ("VDDA", "VSSA")}
    check(set(cdl_pins) == set(lef_pins), f"LVS abstract pins differ from the LEF: {set(cdl_pins) ^ set(lef_pins)}")
    check(stub_pins == signal, f"stub ports differ from the LEF: {set(stub_pins.items()) ^ set(signal.items())}")
    for corner in DOUT_WINDOW:
        library_pins = check_liberty(views, build, corner)
        difference = set(library_pins.items()) ^ set(signal.items())
        check(library_pins == signal, f"{corner}: Liberty pins differ from the LEF: {difference}")

    # the top-level SDC's early derate on the ADC gives the earliest output at every corner
    pattern = r"set_timing_derate -early -cell_delay ([\d.]+) \[get_lib_cells \*/rx_adc\]"
    derate = re.search(pattern, TOP_SDC.read_text())
    check(derate is not None, f"{TOP_SDC.name} has no early derate on rx_adc")
    if derate:
        for corner, (earliest, latest) in DOUT_WINDOW.items():
            derated = latest * float(derate.group(1)) / OCV_EARLY
            check(abs(derated - earliest) < 0.01, f"{corner}: the SDC's derate gives {derated:.3f} ns for {earliest}")

    # the RF team's note states what the views carry
    note = subprocess.run([sys.executable, str(HERE / "adc_note.py"), "--views", str(views), "--check"],
                          capture_output=True, text=True)
    (build / "adc_note.log").write_text(note.stdout + note.stderr)
    check(note.returncode == 0, f"doc/rx_adc.rst does not match the views, see {build / 'adc_note.log'}")

    print(f"{len(failures)} failures")
    print("VIEWS FAIL" if failures else "VIEWS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
