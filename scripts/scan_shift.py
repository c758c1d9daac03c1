#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a layout netlist and compare it at the outputs."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE = "ste_tile"
TOP = "latite_ste"
MARGIN = 16
GATE_DEPTH = 4

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
KEYWORDS_SKIPPED = {"reg", "wire", "logic", "signed"}

# input levels in shift mode, every other input is held low
SHIFT_LEVELS = {
    "scan_en": 1,
    "scan_mode": 1,
    "pwr_st_ack": 1,
    "tile_rst": 1,
    "core_rst_n": 1,
    "reg_rst_n": 1,
}
CLOCKS = ("core_clk", "reg_clk")


class TraceError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "si_span")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.si_span = None


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.driver = {}
        self.input_bits = set()

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]

    def bit_index(self, port, position):
        msb, lsb = self.ranges.get(port, (0, 0))
        return msb - position if msb >= lsb else msb + position


# netlist reader

def tokenize(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word, match.start(), match.end()


def constant_bits(word):
    size, rest = word.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search("[xXzZ]", digits):
        raise TraceError("constant %s with unknown bits" % word)
    value = int(digits, base)
    width = int(size)
    return ["1'b%d" % ((value >> i) & 1) for i in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text, path):
        self.tokens = list(tokenize(text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise TraceError("%s: unexpected end of file" % self.path)
        word, start, end = self.tokens[self.position]
        if expected is not None and word != expected:
            raise TraceError("%s: expected '%s' at offset %d, found '%s'" % (self.path, expected, start, word))
        self.position += 1
        return word, start, end

    def range(self):
        self.take("[")
        msb = int(self.take()[0])
        self.take(":")
        lsb = int(self.take()[0])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        word, start, end = self.take()
        if word == "{":
            bits = []
            while True:
                part = self.expression(module)[0]
                bits += part
                separator, _, end = self.take()
                if separator == "}":
                    return bits, start, end
                if separator != ",":
                    raise TraceError("%s: bad concatenation at offset %d" % (self.path, start))
        if "'" in word:
            return constant_bits(word), start, end
        name = word
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take()[0])
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take()[0])
                end = self.take("]")[2]
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)], start, end
            end = self.take("]")[2]
            return ["%s[%d]" % (name, msb)], start, end
        return module.bits(name), start, end

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take()[0] != "module":
                continue
            module = Module(self.take()[0], self.path)
            self.take("(")
            while self.peek() != ")":
                word = self.take()[0]
                if word != ",":
                    module.ports.append(word)
            self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)[0]
                self.take("=")
                right = self.expression(module)[0]
                self.take(";")
                if len(left) != len(right):
                    raise TraceError("%s: assign of unequal widths" % self.path)
                module.assigns += list(zip(left, right))
            elif word is None:
                raise TraceError("%s: module %s has no end" % (self.path, module.name))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()[0]
        while self.peek() in KEYWORDS_SKIPPED:
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()[0]
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            word = self.take()[0]
            if word == ";":
                return
            if word != ",":
                raise TraceError("%s: bad declaration of %s" % (self.path, name))

    def instance(self, module):
        cell = self.take()[0]
        if self.peek() == "#":
            raise TraceError("%s: parameters on a cell (%s) are not expected" % (self.path, cell))
        inst = Instance(cell, self.take()[0])
        self.take("(")
        while self.peek() != ")":
            word = self.take()[0]
            if word == ",":
                continue
            if word != ".":
                raise TraceError("%s: %s %s: connections must be by name" % (self.path, cell, inst.name))
            pin = self.take()[0]
            self.take("(")
            if self.peek() == ")":
                bits, start, end = [], None, None
            else:
                bits, start, end = self.expression(module)
            self.take(")")
            inst.pins[pin] = bits
            if pin == "SI":
                inst.si_span = (start, end)
        self.take(")")
        self.take(";")
        module.instances.append(inst)


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    return text, Parser(text, path).modules()


# cell models

def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, header, body = match.groups()
            outputs = set()
            ports = []
            for item in re.split(r",", re.sub(r"\s+", " ", header)):
                words = [w for w in re.sub(r"\[[^\]]*\]", " ", item).split() if w not in KEYWORDS_SKIPPED]
                if not words:
                    continue
                ports.append(words[-1])
                if words[0] == "output":
                    outputs.add(words[-1])
            for declared in re.finditer(r"\boutput\b([^;]*);", body):
                for item in declared.group(1).split(","):
                    words = [w for w in re.sub(r"\[[^\]]*\]", " ", item).split() if w not in KEYWORDS_SKIPPED]
                    if words:
                        outputs.add(words[-1])
            models[name] = (ports, outputs)
    return models


def rvt_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
    if re.match(r"(BUFx|HB\d)", base):
        return "buffer"
    if re.match(r"INVx", base):
        return "inverter"
    if re.match(r"SDFHx", base):
        return "scan_flop"
    core = re.sub(r"x[0-9p]+f?(DC)?$", "", base)
    if re.fullmatch(r"(AND|OR|AO|OA)\d+", core):
        return "gate"
    if re.fullmatch(r"(NAND|NOR|AOI|OAI)\d+|[AO0-9]+I", core):
        return "inverting_gate"
    return base


# connectivity

def build_drivers(module, outputs_of):
    module.input_bits = set()
    for port in module.ports:
        if module.directions.get(port) == "input":
            module.input_bits.update(module.bits(port))
    for inst in module.instances:
        outputs = outputs_of(inst.cell)
        for pin, bits in inst.pins.items():
            if pin in outputs:
                for position, bit in enumerate(bits):
                    if bit in module.driver:
                        raise TraceError("%s: net %s has two drivers" % (module.name, bit))
                    module.driver[bit] = (inst, pin, position)
    for left, right in module.assigns:
        module.driver[left] = ("assign", right, 0)


def port_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.gates = 0
        self.flops = []
        self.segments = []


def trace(module, index, chains_of):
    chain = walk(module, index, "scan_out[%d]" % index, chains_of, set())
    chain.flops.reverse()
    chain.segments.reverse()
    return chain


def walk(module, index, net, chains_of, seen, depth=0):
    if depth > GATE_DEPTH:
        raise TraceError("chain %d of %s: more than %d gates in a row" % (index, module.name, GATE_DEPTH))
    chain = Chain(index)
    while True:
        if net in seen:
            raise TraceError("chain %d of %s loops at %s" % (index, module.name, net))
        seen.add(net)
        if net in module.input_bits:
            name, bit = port_bit(net)
            if name != "scan_in" or bit != index:
                raise TraceError("chain %d of %s reaches input %s" % (index, module.name, net))
            return chain
        found = module.driver.get(net)
        if found is None:
            raise TraceError("chain %d of %s: net %s has no driver" % (index, module.name, net))
        inst, pin, position = found
        if inst == "assign":
            net = pin
            continue
        kind = cell_kind(inst.cell)
        if kind == "buffer":
            net = inst.pins["A"][0]
        elif kind == "inverter":
            chain.inversions += 1
            net = inst.pins["A"][0]
        elif kind == "scan_flop" and pin == "QN":
            chain.length += 1
            chain.inversions += 1
            chain.flops.append(inst)
            chain.segments.append(("flop", inst.name))
            if not inst.pins.get("SI"):
                raise TraceError("chain %d of %s: %s has no SI" % (index, module.name, inst.name))
            net = inst.pins["SI"][0]
        elif kind in ("gate", "inverting_gate"):
            # exactly one input must lead on to scan_in; the others hold the gate open in shift mode,
            # which only the simulation shows
            ways = []
            for other, bits in sorted(inst.pins.items()):
                if other == pin or len(bits) != 1:
                    continue
                try:
                    ways.append(walk(module, index, bits[0], chains_of, set(seen), depth + 1))
                except TraceError:
                    pass
            if len(ways) != 1:
                raise TraceError("chain %d of %s: %d inputs of %s (%s) lead to scan_in[%d]"
                                 % (index, module.name, len(ways), inst.name, inst.cell, index))
            rest = ways[0]
            chain.gates += 1 + rest.gates
            chain.inversions += rest.inversions + (kind == "inverting_gate")
            chain.length += rest.length
            chain.flops += rest.flops
            chain.segments += rest.segments
            return chain
        elif inst.cell in chains_of and pin == "scan_out":
            sub_index = chains_of[inst.cell]["module"].bit_index(pin, position)
            sub = chains_of[inst.cell]["chains"][sub_index]
            chain.length += sub.length
            chain.inversions += sub.inversions
            chain.gates += sub.gates
            chain.segments.append(("tile", inst.name, sub_index))
            scan_in = inst.pins["scan_in"]
            net = scan_in[chains_of[inst.cell]["module"].ranges["scan_in"][0] - sub_index]
        else:
            raise TraceError("chain %d of %s: %s (%s) pin %s is not a scan path element"
                             % (index, module.name, inst.name, inst.cell, pin))


# testbench

def pattern_literal(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return "%d'h%x" % (len(bits), value)


def write_testbench(path, module, chains, patterns):
    cycles = max(2 * c.length + MARGIN for c in chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = ""
        if port in module.ranges:
            width = "[%d:%d] " % module.ranges[port]
        if direction == "input":
            level = SHIFT_LEVELS.get(port, 0)
            if port in module.ranges:
                msb, lsb = module.ranges[port]
                value = "{%d{1'b%d}}" % (abs(msb - lsb) + 1, level)
            else:
                value = "1'b%d" % level
            lines.append("  reg %s%s = %s;" % (width, port, value))
        else:
            lines.append("  wire %s%s;" % (width, port))
        connections.append("    .%s(%s)" % (port, port))
    lines += ["", "  %s dut (" % module.name, ",\n".join(connections), "  );", ""]

    for chain in chains:
        lines.append("  localparam [%d:0] PATTERN_%d = %s;" % (len(patterns[chain.index]) - 1, chain.index,
                                                             pattern_literal(patterns[chain.index])))
    count = len(chains)
    lines += [
        "",
        "  integer cycle;",
        "  integer compared [0:%d];" % (count - 1),
        "  integer mismatches [0:%d];" % (count - 1),
        "  integer first [0:%d];" % (count - 1),
        "  integer k;",
        "",
        "  task automatic check(input integer slot, input integer chain, input integer length,"
        " input integer size, input reg invert, input reg [%d:0] pattern);" % (max(len(p) for p in patterns.values()) - 1),
        "    reg expected;",
        "    begin",
        "      if (cycle >= length && cycle < length + size) begin",
        "        expected = pattern[cycle - length] ^ invert;",
        "        compared[slot] = compared[slot] + 1;",
        "        if (scan_out[chain] !== expected) begin",
        "          if (mismatches[slot] < 3)",
        "            $display(\"mismatch chain %0d cycle %0d bit %0d: scan_out %b, expected %b\","
        " chain, cycle, cycle - length, scan_out[chain], expected);",
        "          if (mismatches[slot] == 0)",
        "            first[slot] = cycle - length;",
        "          mismatches[slot] = mismatches[slot] + 1;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    for (k = 0; k < %d; k = k + 1) begin" % count,
        "      compared[k] = 0;",
        "      mismatches[k] = 0;",
        "      first[k] = -1;",
        "    end",
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
    ]
    for chain in chains:
        size = len(patterns[chain.index])
        lines.append("      scan_in[%d] = cycle < %d ? PATTERN_%d[cycle] : 1'b0;" % (chain.index, size, chain.index))
    lines.append("      #4;")
    for slot, chain in enumerate(chains):
        lines.append("      check(%d, %d, %d, %d, 1'b%d, PATTERN_%d);" % (
            slot, chain.index, chain.length, len(patterns[chain.index]), chain.inversions % 2, chain.index))
    clocks = [c for c in CLOCKS if c in module.directions]
    lines.append("      #1;")
    lines += ["      %s = 1'b1;" % c for c in clocks]
    lines.append("      #5;")
    lines += ["      %s = 1'b0;" % c for c in clocks]
    lines.append("    end")
    for slot, chain in enumerate(chains):
        lines.append("    $display(\"chain %d compared %%0d mismatches %%0d first %%0d\", compared[%d], mismatches[%d], first[%d]);"
                     % (chain.index, slot, slot, slot))
    lines += ["    $display(\"scan shift end\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def write_cell_aliases(path, used_cells, models):
    # low and super-low threshold cells take the regular model, physical cells get an empty one
    lines = []
    for cell in sorted(used_cells):
        if cell in models:
            continue
        base = rvt_name(cell)
        if base != cell and base in models:
            ports, outputs = models[base]
            lines.append("module %s (%s);" % (cell, ", ".join(ports)))
            for port in ports:
                lines.append("  %s %s;" % ("output" if port in outputs else "input", port))
            lines.append("  %s u_cell (%s);" % (base, ", ".join(".%s(%s)" % (p, p) for p in ports)))
            lines += ["endmodule", ""]
        elif used_cells[cell]:
            raise TraceError("no model for %s" % cell)
        else:
            lines += ["module %s;" % cell, "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("`timescale 1ns/1ps\n\n" + "\n".join(lines))


# deliberate fault

def break_chain(text, chain):
    # swap the SI nets of the flops a third and two thirds along the chain
    if len(chain.flops) < 4:
        raise TraceError("chain %d has too few flops of its own to break" % chain.index)
    first = chain.flops[len(chain.flops) // 3]
    second = chain.flops[2 * len(chain.flops) // 3]
    (a_start, a_end), (b_start, b_end) = sorted([first.si_span, second.si_span])
    a_text = text[a_start:a_end]
    b_text = text[b_start:b_end]
    broken = text[:a_start] + b_text + text[a_end:b_start] + a_text + text[b_end:]
    return broken, first.name, second.name


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--tile-netlist", default=os.path.join(REPO, "build", TILE, "6_final.v"))
    parser.add_argument("--top-netlist", default=os.path.join(REPO, "build", TOP, "6_final.v"))
    parser.add_argument("--build", help="output folder (default build/scan/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="swap the SI pins of two flops of chain N before simulation; the run must then fail")
    args = parser.parse_args()

    started = time.time()
    build = os.path.abspath(args.build or os.path.join(REPO, "build", "scan", args.level))
    os.makedirs(build, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    model_files = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell",
                                                "asap7sc7p5t_*.v")))
    sram_model = os.path.join(REPO, "tb", "models", "fakeram_256x64.v")
    models = read_models(model_files + [sram_model])
    if not model_files:
        print("FAIL: no cell models under %s" % flow_home)
        return 1

    netlists = {}
    texts = {}
    try:
        for name, path in [(TILE, args.tile_netlist)] + ([(TOP, args.top_netlist)] if args.level == "top" else []):
            if not os.path.isfile(path):
                raise TraceError("netlist %s is missing" % path)
            text, found = read_netlist(path)
            if name not in found:
                raise TraceError("%s holds no module %s" % (path, name))
            netlists[name] = found[name]
            netlists[name].path = os.path.abspath(path)
            texts[name] = text

        def outputs_of(cell):
            if cell in netlists:
                module = netlists[cell]
                return {p for p in module.ports if module.directions.get(p) == "output"}
            if cell in models:
                return models[cell][1]
            if rvt_name(cell) in models:
                return models[rvt_name(cell)][1]
            return set()

        for module in netlists.values():
            build_drivers(module, outputs_of)

        tile = netlists[TILE]
        tile_chains = [trace(tile, i, {}) for i in range(2)]
        chains_of = {TILE: {"module": tile, "chains": tile_chains}}
        dut = netlists[TOP] if args.level == "top" else tile
        width = abs(dut.ranges["scan_out"][0] - dut.ranges["scan_out"][1]) + 1
        chains = tile_chains if dut is tile else [trace(dut, i, chains_of) for i in range(width)]
    except TraceError as error:
        print("FAIL: %s" % error)
        return 1

    # every scan flop in exactly one chain
    flop_count = sum(1 for inst in dut.instances if cell_kind(inst.cell) == "scan_flop")
    tile_flops = sum(1 for inst in tile.instances if cell_kind(inst.cell) == "scan_flop")
    tile_copies = sum(1 for inst in dut.instances if inst.cell == TILE)
    flop_count += tile_copies * tile_flops
    chained = sum(c.length for c in chains)
    print("%s: %d scan flops, %d in chains (%.1f s to trace)" % (dut.name, flop_count, chained, time.time() - started))
    if chained != flop_count:
        print("FAIL: %d scan flops are in no chain" % (flop_count - chained))
        return 1

    rng = random.Random(args.seed)
    patterns = {c.index: [rng.randint(0, 1) for _ in range(c.length + MARGIN)] for c in chains}

    netlist_files = {name: netlists[name].path for name in netlists}
    if args.break_chain is not None:
        target = [c for c in chains if c.index == args.break_chain]
        if not target:
            print("FAIL: no chain %d to break" % args.break_chain)
            return 1
        owner = dut.name if target[0].flops else TILE
        victim = target[0] if target[0].flops else tile_chains[target[0].segments[0][2]]
        try:
            broken, first, second = break_chain(texts[owner], victim)
        except TraceError as error:
            print("FAIL: %s" % error)
            return 1
        netlist_files[owner] = os.path.join(build, "broken_%s.v" % owner)
        with open(netlist_files[owner], "w") as stream:
            stream.write(broken)
        print("broken: SI of %s and %s swapped in %s, expectation kept" % (first, second, netlist_files[owner]))

    used = {}
    for module in netlists.values():
        for inst in module.instances:
            if inst.cell not in netlists:
                used[inst.cell] = used.get(inst.cell, False) or bool(inst.pins)
    aliases = os.path.join(build, "cell_aliases.v")
    testbench = os.path.join(build, "scan_shift_tb.v")
    try:
        write_cell_aliases(aliases, used, models)
    except TraceError as error:
        print("FAIL: %s" % error)
        return 1
    write_testbench(testbench, dut, chains, patterns)

    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as stream:
        stream.write(testbench + "\n")
        for name in netlist_files:
            stream.write(netlist_files[name] + "\n")
        stream.write(aliases + "\n")
        if "fakeram_256x64" in used:
            stream.write(sram_model + "\n")
        for path in model_files:
            stream.write("-v %s\n" % path)

    log = os.path.join(build, "simulation.log")
    status = subprocess.call(["sh", os.path.join(REPO, "tools", "run_scan_shift.sh"), file_list, "scan_shift_tb", log])
    with open(log, errors="replace") as stream:
        output = stream.read()

    results = {}
    for match in re.finditer(r"^chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$", output, re.M):
        results[int(match.group(1))] = tuple(int(match.group(i)) for i in (2, 3, 4))
    failed = 0
    print("%-13s %7s %11s %6s %9s  %s" % ("chain", "length", "inversions", "gates", "compared", "result"))
    for chain in chains:
        name = "scan_out[%d]" % chain.index
        line = "%-13s %7d %11d %6d" % (name, chain.length, chain.inversions, chain.gates)
        if chain.index not in results:
            print("%s %9s  FAIL (no result line)" % (line, "-"))
            failed += 1
            continue
        compared, mismatches, first = results[chain.index]
        expected = chain.length + MARGIN
        if mismatches or compared != expected:
            verdict = "FAIL (%d mismatches, first at bit %d, %d of %d compared)" % (mismatches, first, compared, expected)
            failed += 1
        else:
            verdict = "pass"
        print("%s %9d  %s" % (line, compared, verdict))
    if status != 0:
        print("FAIL: simulator exit %d, see %s" % (status, log))
        failed += 1
    if not re.search(r"^scan shift end$", output, re.M):
        print("FAIL: the simulation did not finish, see %s" % log)
        failed += 1
    print("%s: %d chains, %d failed, %.0f s" % (dut.name, len(chains), failed, time.time() - started))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
