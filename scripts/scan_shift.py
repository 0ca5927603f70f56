#!/usr/bin/env python3
"""Scan shift simulation through every chain of the slice and top netlists."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
ADC_STUB = ROOT / "views" / "rx_adc.v"

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_]+|\d+|[(){}\[\],;.:]")

SHIFT_PORTS = {"clk", "rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"}
RESET_CYCLES = 2
FIRST_RELEASE = 3


class CheckError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    """One flat module as OpenROAD's write_verilog gives it."""

    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"no netlist {path}")
        self.path = path
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text(), flags=re.S)
        self.tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.position = 0
        self.ports = {}
        self.instances = []
        self.sinks = {}
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: '{expected}' expected, found '{token}'")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        self.take("module")
        self.name = self.take()
        while self.take() != ";":
            pass
        modules = 0
        while True:
            token = self.take()
            if token == "endmodule":
                modules += 1
                break
            if token in ("input", "output", "inout"):
                self.declare(token)
            elif token == "wire":
                while self.take() != ";":
                    pass
            else:
                self.instance(token)
        if self.peek() is not None:
            raise CheckError(f"{self.path}: more than one module")

    def declare(self, direction):
        width = 1
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = abs(msb - lsb) + 1
        while True:
            name = self.take()
            self.ports[name] = (direction, width)
            if self.take() == ";":
                return

    def instance(self, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = []
            if self.peek() == "{":
                self.take("{")
                while True:
                    nets.append(self.take())
                    if self.take() == "}":
                        break
            elif self.peek() != ")":
                nets.append(self.take())
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        inst = Instance(master, name, pins)
        self.instances.append(inst)
        for pin, net in pins.items():
            self.sinks.setdefault(net, []).append((inst, pin))

    def port_bits(self, name):
        direction, width = self.ports[name]
        return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]

    def output_bits(self):
        bits = set()
        for name, (direction, _) in self.ports.items():
            if direction == "output":
                bits.update(self.port_bits(name))
        return bits


def next_element(netlist, net, blocks, outputs):
    """Chain elements reached from a net through buffers: a scan flop's SCD, a block's scan_in or a scan_out port."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            found.append(("port", current, None))
        for inst, pin in netlist.sinks.get(current, []):
            if SCAN_FLOP.match(inst.master) and pin == "SCD":
                found.append(("flop", inst, None))
            elif inst.master in blocks and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("block", inst, int(pin[8:-1])))
            elif BUFFER.match(inst.master) and pin == "A" and "X" in inst.pins:
                stack.append(inst.pins["X"])
    return found


def trace_chains(netlist, count, blocks):
    """Follow chain k from scan_in[k] to scan_out[k]; returns per chain its flop count and segment list."""
    outputs = {bit for bit in netlist.output_bits() if bit.startswith("scan_out")}
    chains = []
    visited = set()
    for k in range(count):
        net = f"scan_in[{k}]"
        if net not in netlist.sinks:
            raise CheckError(f"{netlist.name}: scan_in[{k}] drives nothing")
        own = 0
        length = 0
        segments = []
        last = f"scan_in[{k}]"
        while True:
            found = next_element(netlist, net, blocks, outputs)
            if len(found) != 1:
                targets = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, _ in found) or "nothing"
                raise CheckError(f"{netlist.name} chain {k}: after {last} the chain reaches {targets}")
            kind, item, chain = found[0]
            if kind == "port":
                if item != f"scan_out[{k}]":
                    raise CheckError(f"{netlist.name} chain {k} ends at {item}")
                break
            if kind == "flop":
                if item.name in visited:
                    raise CheckError(f"{netlist.name} chain {k}: {item.name} is reached twice")
                visited.add(item.name)
                own += 1
                length += 1
                last = item.name
                net = item.pins.get("Q")
            else:
                length += blocks[item.master][chain]
                segments.append(f"{item.name}:{chain}")
                last = f"{item.name} scan_out[{chain}]"
                net = item.pins.get(f"scan_out[{chain}]")
            if net is None:
                raise CheckError(f"{netlist.name} chain {k}: {last} has no output net")
        chains.append({"length": length, "own": own, "segments": segments})
    flops = sum(1 for inst in netlist.instances if SCAN_FLOP.match(inst.master))
    if len(visited) != flops:
        raise CheckError(f"{netlist.name}: {flops} scan flops, {len(visited)} on the chains")
    return chains


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}")


def netlist_file(source, work, name):
    """A Verilog netlist as given, or written from an OpenROAD database."""
    if not source.is_file():
        raise CheckError(f"no input {source}")
    if source.suffix != ".odb":
        return source
    script = work / f"write_{name}.tcl"
    target = work / f"{name}.v"
    script.write_text(f"read_db {{{source}}}\nwrite_verilog {{{target}}}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], work / f"write_{name}.log")
    return target


def cell_models(work):
    """Cell models from the kit's Liberty, and empty SRAM modules with their pins."""
    cells = work / "cells.v"
    macros = work / "macros.v"
    libraries = [KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in SRAMS]
    for library in [STDCELL_LIB, *libraries]:
        if not library.is_file():
            raise CheckError(f"no Liberty file {library}")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {cells}"],
        work / "cells.log")
    reads = "; ".join(f"read_liberty -lib {library}" for library in libraries)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -blackboxes -noattr {macros}"], work / "macros.log")
    return [cells, SCRIPTS / "sg13g2_slgcp_1.v", macros, ADC_STUB]


def write_wrapper(netlist, path, chains):
    """scan_dut: the level under test with every functional input held low."""
    lines = [
        "// Generated by scripts/scan_shift.py",
        "module scan_dut (",
        "  input  clk,",
        "  input  rst_n,",
        "  input  scan_en,",
        "  input  scan_mode,",
        f"  input  [{chains - 1}:0] scan_in,",
        f"  output [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {netlist.name} u_level (",
    ]
    connections = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        if name in SHIFT_PORTS:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def build_patterns(chains, seed):
    """Stimulus for every chain: reset, a 0011 flush, a random pattern, a reset in mid-shift, another random pattern."""
    longest = max(chain["length"] for chain in chains)
    window = longest + 64
    flush_start = FIRST_RELEASE
    random_start = flush_start + window
    reset_start = random_start + window
    release = reset_start + RESET_CYCLES
    cycles = release + window
    resets = [(0, FIRST_RELEASE), (reset_start, release)]
    generator = random.Random(seed)
    patterns = []
    for _ in chains:
        bits = [0] * cycles
        # Two ones follow each release (the flush starts 1100, the second release is
        # set by hand), so a reset still held by a synchronizer for two edges loses them.
        for cycle in range(flush_start, random_start):
            bits[cycle] = 1 if (cycle - flush_start) % 4 < 2 else 0
        for cycle in range(random_start, cycles):
            bits[cycle] = generator.getrandbits(1)
        bits[release] = 1
        bits[release + 1] = 1
        patterns.append(bits)
    phases = {"flush": (flush_start, random_start), "random": (random_start, reset_start),
              "after reset": (release, cycles)}
    return patterns, resets, phases, cycles


def expected_bit(bits, length, cycle, resets):
    for start, release in resets:
        if start <= cycle < release + length:
            return 0
    return bits[cycle - length]


def phase_of(cycle, length, resets, phases):
    for start, release in resets[1:]:
        if start <= cycle < release + length:
            return "reset"
    for name, (first, last) in phases.items():
        if first <= cycle - length < last:
            return name
    return "initial reset"


def simulate(level, netlist, chains, models, extra, work, seed, jobs):
    patterns, resets, phases, cycles = build_patterns(chains, seed)
    count = len(chains)
    stimulus = work / "stimulus.hex"
    response = work / "response.hex"
    rows = []
    for cycle in range(cycles):
        reset_held = any(start <= cycle < release for start, release in resets)
        word = 0 if reset_held else 1 << count
        for k, bits in enumerate(patterns):
            word |= bits[cycle] << k
        rows.append(f"{word:x}")
    stimulus.write_text("\n".join(rows) + "\n")

    wrapper = work / "scan_dut.v"
    write_wrapper(netlist, wrapper, count)
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--top-module", "scan_shift_tb", f"-GCHAINS={count}", f"-GCYCLES={cycles}",
               "-Mdir", str(objects), "-o", "scan_sim",
               *map(str, models), *map(str, extra), str(netlist.path), str(wrapper), str(SCRIPTS / "scan_shift_tb.sv")]
    run(command, work / "verilator.log")
    response.unlink(missing_ok=True)
    run([str(objects / "scan_sim"), f"+stimulus={stimulus}", f"+response={response}",
         "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], work / "sim.log")
    if not response.is_file():
        raise CheckError(f"{level}: the simulation wrote no {response}")
    words = [int(line, 16) for line in response.read_text().split()]
    if len(words) != cycles:
        raise CheckError(f"{level}: {len(words)} responses for {cycles} cycles")

    failures = 0
    for k, (chain, bits) in enumerate(zip(chains, patterns)):
        length = chain["length"]
        wrong = {}
        first = None
        for cycle in range(cycles):
            got = (words[cycle] >> k) & 1
            want = expected_bit(bits, length, cycle, resets)
            if got != want:
                phase = phase_of(cycle, length, resets, phases)
                wrong[phase] = wrong.get(phase, 0) + 1
                if first is None:
                    first = f"cycle {cycle} ({phase}) got {got}"
        through = f", through {' '.join(chain['segments'])}" if chain["segments"] else ""
        summary = ", ".join(f"{name} {number}" for name, number in wrong.items()) if wrong else "no mismatch"
        print(f"{level} chain {k}: {length} flops ({chain['own']} own{through}): {summary}"
              + (f", first at {first}" if first else ""))
        failures += sum(wrong.values())
    return failures, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=Path, required=True, help="slice netlist (.v) or database (.odb)")
    parser.add_argument("--top", type=Path, help="top netlist (.v) or database (.odb); the slice is linked into it")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    verdicts = []
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        models = cell_models(args.out)

        # slice
        work = args.out / "slice"
        work.mkdir(exist_ok=True)
        slice_netlist = Netlist(netlist_file(args.slice.resolve(), work, "siena_slice"))
        if slice_netlist.name != "siena_slice":
            raise CheckError(f"{args.slice} holds {slice_netlist.name}, not siena_slice")
        slice_chains = trace_chains(slice_netlist, 4, {})
        failures, cycles = simulate("slice", slice_netlist, slice_chains, models, [], work, args.seed, args.jobs)
        verdicts.append(("slice", failures, cycles, slice_chains))

        # top, with the slice netlist in all four instances
        if args.top is not None:
            work = args.out / "top"
            work.mkdir(exist_ok=True)
            top_netlist = Netlist(netlist_file(args.top.resolve(), work, "siena_acq"))
            if top_netlist.name != "siena_acq":
                raise CheckError(f"{args.top} holds {top_netlist.name}, not siena_acq")
            blocks = {"siena_slice": [chain["length"] for chain in slice_chains]}
            slices = [inst.name for inst in top_netlist.instances if inst.master == "siena_slice"]
            if len(slices) != 4:
                raise CheckError(f"the top has {len(slices)} slice instances, not 4")
            top_chains = trace_chains(top_netlist, 8, blocks)
            failures, cycles = simulate("top", top_netlist, top_chains, models, [slice_netlist.path], work,
                                        args.seed, args.jobs)
            verdicts.append(("top", failures, cycles, top_chains))
    except CheckError as error:
        print(f"scan_shift: FAIL ({error})")
        return 1

    passed = all(failures == 0 for _, failures, _, _ in verdicts)
    figures = "; ".join(
        f"{level} {len(chains)} chains of {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)} "
        f"flops, {cycles} cycles, {failures} mismatches" for level, failures, cycles, chains in verdicts)
    print(f"scan_shift: {'PASS' if passed else 'FAIL'} ({figures})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
