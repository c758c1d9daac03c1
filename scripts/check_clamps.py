#!/usr/bin/env python3
"""Check that every tile output of a top netlist, synthesized or final, is clamped.

With --upf, each isolation strategy of the power intent must also name the net that enables the clamps of
its tile outputs (tclsh runs the UPF).
"""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_*.lib*")))
    files += glob.glob(os.path.join(lib_dir, "fakeram_256x64.lib"))
    return files


# liberty

SEQUENTIAL_GROUPS = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|memory|statetable)\s*\(")
GATING_CELL = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
CLOCK_PIN = re.compile(r"^\s*clock\s*:\s*true")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$]+)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = CELL.match(line)
                if match:
                    name = match.group(1)
                    cell = Cell(name) if name in wanted and name not in cells else None
                    if cell:
                        cells[name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = DIRECTION.match(line)
                if match and pin:
                    cell.directions[pin] = match.group(1)
                    continue
                if SEQUENTIAL_GROUPS.match(line) or GATING_CELL.match(line) or CLOCK_PIN.match(line):
                    cell.sequential = True
    return cells


def read_tile_ports(path):
    directions = {}
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    for match in re.finditer(r"\b(input|output|inout)\b([^;,()]*?)\b(\w+)\s*(?=[,)\n;])", text):
        directions[match.group(3)] = match.group(1)
    return directions


# structural verilog

TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.=#])"
    r"|(?P<other>.)",
    re.S,
)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise SystemExit(f"netlist: cannot read text at offset {match.start()}: {text[match.start():match.start() + 40]!r}")
        tokens.append(("name" if kind == "escaped" else kind, match.group(kind)))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> i) & 1) for i in reversed(range(32))]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10 or not re.search(r"[xz?]", digits):
        value = int(digits, base)
        return [str((value >> i) & 1) for i in reversed(range(width))]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [digit] * per_digit
        else:
            bits += list(format(int(digit, base), f"0{per_digit}b"))
    bits = ["x" if bit in "?" else bit for bit in bits]
    return (["0"] * width + bits)[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise SystemExit(f"netlist: expected {expected!r}, found {token[1]!r} (token {self.index})")
        self.index += 1
        return token[1]

    def skip_to(self, symbol):
        while self.peek()[1] != symbol:
            self.take()
        self.take()

    def number(self):
        kind, text = self.peek()
        if kind != "number":
            raise SystemExit(f"netlist: expected a number, found {text!r}")
        self.take()
        return int(text)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_parameters()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    self.declaration(module, word, ansi=True)
                    continue
                if word not in (",", "wire", "logic"):
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout"):
                self.declaration(module, word)
            elif word in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, None)
            elif word == "assign":
                self.assignment(module)
            elif word in ("parameter", "localparam", "defparam"):
                self.skip_to(";")
            else:
                self.instance(module, word)

    def skip_parameters(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    def declaration(self, module, direction, ansi=False):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range()
        while True:
            name = self.take()
            if direction:
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            if width is not None:
                module.ranges[name] = width
            elif name not in module.ranges:
                module.ranges.setdefault(name, None)
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append(((name, None, None), self.expression()))
            if self.peek()[1] != ",":
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                break
            self.take(",")
        if not ansi:
            self.take(";")

    def assignment(self, module):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            parts = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    parts.append(("repeat", count, inner))
                else:
                    parts.append(self.expression())
                if self.take() == "}":
                    return ("concat", parts)
        if kind == "number":
            self.take()
            return ("const", text)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return ("net", name, (msb, lsb))
            self.take("]")
            return ("net", name, (msb, msb))
        return ("net", name, None)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.skip_parameters()
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek()[1] == ")":
                connections[pin] = None
            else:
                connections[pin] = self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def expand(expression, module):
    if expression is None:
        return []
    if isinstance(expression, tuple) and len(expression) == 3 and expression[0] == "net":
        _, name, selection = expression
        declared = module.ranges.get(name)
        if selection is None:
            if declared is None:
                return [(name, None)]
            msb, lsb = declared
        else:
            msb, lsb = selection
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)]
    if expression[0] == "const":
        return [("'" + bit, None) for bit in constant_bits(expression[1])]
    if expression[0] == "repeat":
        return expand(expression[2], module) * expression[1]
    if expression[0] == "concat":
        bits = []
        for part in expression[1]:
            bits += expand(part, module)
        return bits
    raise SystemExit(f"netlist: cannot expand {expression!r}")


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# power intent

# The UPF is Tcl. It runs in tclsh with every command a stub, and the stub of set_isolation prints its
# options one word a line: the strategy, then each option followed by the words of its value.
UPF_READER = r"""
proc set_isolation {name args} {
  puts "strategy $name"
  foreach word $args {
    if {[string match -* $word]} {
      puts "option $word"
    } else {
      foreach item $word {
        puts "value $item"
      }
    }
  }
}
proc unknown {args} {}
source [lindex $argv 0]
"""


def read_isolation(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=UPF_READER, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"upf: {path} does not run: {result.stderr.strip()}")
    strategies = []
    option = None
    for line in result.stdout.splitlines():
        kind, _, word = line.partition(" ")
        if kind == "strategy":
            strategies.append((word, {}))
            option = None
        elif kind == "option" and strategies:
            option = word
            strategies[-1][1][option] = []
        elif kind == "value" and option is not None:
            strategies[-1][1][option].append(word)
        else:
            raise SystemExit(f"upf: unreadable line from {path}: {line}")
    return strategies


# connectivity

class Design:
    def __init__(self):
        self.parent = {}
        self.pins = []

    def find(self, key):
        root = key
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if rank(second) < rank(first):
                first, second = second, first
            self.parent[second] = first


def rank(key):
    if isinstance(key, str):
        return (0, 0)
    return (1, key[0].count("/") + bool(key[0]))


def net_key(path, bit):
    if bit[0].startswith("'"):
        return bit[0]
    return (path, bit)


def flatten(design, modules, module, path, leaf_kinds):
    for left, right in module.assigns:
        left_bits = expand(left, module)
        right_bits = expand(right, module)
        right_bits = right_bits[-len(left_bits):] if len(right_bits) >= len(left_bits) else \
            [("'0", None)] * (len(left_bits) - len(right_bits)) + right_bits
        for target, source in zip(left_bits, right_bits):
            design.join(net_key(path, target), net_key(path, source))
    for cell, name, connections in module.instances:
        if not connections:
            continue
        instance_path = f"{path}/{name}" if path else name
        child = modules.get(cell)
        if child is not None and leaf_kinds.get(cell) != "tile":
            for pin, expression in connections.items():
                outer = expand(expression, module)
                inner = expand(("net", pin, None), child)
                for outer_bit, inner_bit in zip(reversed(outer), reversed(inner)):
                    design.join(net_key(instance_path, inner_bit), net_key(path, outer_bit))
            flatten(design, modules, child, instance_path, leaf_kinds)
            continue
        for pin, expression in connections.items():
            bits = expand(expression, module)
            for offset, bit in enumerate(reversed(bits)):
                index = offset if len(bits) > 1 else None
                design.pins.append((instance_path, cell, pin, index, net_key(path, bit)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="latite_ste")
    parser.add_argument("--liberty", nargs="*", default=None)
    parser.add_argument("--tile-module", default="ste_tile")
    parser.add_argument("--tile-ports", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "..", "rtl", "ste_tile.sv"),
                        help="source of the tile's port directions where the netlist declares none")
    parser.add_argument("--clamp-cell", default=r"AND2x\d+_ASAP7_75t_(R|L|SL)",
                        help="cells that may serve as a clamp, a regular expression")
    parser.add_argument("--clamp-module", default="ste_clamp")
    parser.add_argument("--clamp-name", default=r"(g_clamp\[\d+\]\.u_clamp|u_scan_clamp)\.g_bit\[\d+\]\.u_cell",
                        help="instance names of the clamp cells in a flat netlist, a regular expression")
    parser.add_argument("--upf", help="power intent whose isolation strategies must name the nets that enable "
                                      "the clamps of their tile outputs")
    parser.add_argument("--buffer-cell", default=r"(BUFx\d+f?|HB\dxp\d+)_ASAP7_75t_(R|L|SL)",
                        help="cells that an enable may pass on its way to a clamp, a regular expression")
    parser.add_argument("--verbose", action="store_true", help="list the sources of every clamp enable")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        modules = Parser(tokenize(stream.read())).modules()
    if args.top not in modules:
        raise SystemExit(f"netlist: no module {args.top}")

    tile_directions = {}
    tile_module = modules.get(args.tile_module)
    if tile_module is not None and tile_module.directions:
        tile_directions = dict(tile_module.directions)
    elif os.path.exists(args.tile_ports):
        tile_directions = read_tile_ports(args.tile_ports)
    if not tile_directions:
        raise SystemExit(f"no port directions for {args.tile_module}: give --tile-ports")

    # filler, tap and decap cells have neither pins nor timing
    used = set()
    for module in modules.values():
        used.update(cell for cell, _, connections in module.instances if connections)
    leaf_cells = used - set(modules) | ({args.tile_module} & used)
    liberty = read_liberty(args.liberty if args.liberty is not None else default_liberty(), leaf_cells)

    leaf_kinds = {args.tile_module: "tile"}
    for cell in leaf_cells:
        if cell == args.tile_module:
            continue
        if cell not in liberty:
            raise SystemExit(f"cell {cell} is in neither the netlist nor the Liberty files")
        leaf_kinds[cell] = "sequential" if liberty[cell].sequential else "logic"

    # flatten and index every pin by its net
    design = Design()
    top = modules[args.top]
    flatten(design, modules, top, "", leaf_kinds)

    drivers = defaultdict(list)
    sinks = defaultdict(list)
    pins_of_instance = defaultdict(list)
    for instance, cell, pin, index, key in design.pins:
        root = design.find(key)
        if cell == args.tile_module:
            direction = tile_directions.get(pin)
        else:
            direction = liberty[cell].directions.get(pin)
        if direction is None:
            raise SystemExit(f"no direction for pin {pin} of {cell} ({instance})")
        record = (instance, cell, pin, index, root)
        pins_of_instance[instance].append((record, direction))
        (drivers if direction == "output" else sinks)[root].append(record)
    for port in top.ports:
        for bit in expand(("net", port, None), top):
            root = design.find(net_key("", bit))
            record = ("", "port", bit_name(bit), None, root)
            if top.directions.get(port) == "input":
                drivers[root].append(record)
            else:
                sinks[root].append(record)

    parents = hierarchy_of(modules, top)
    clamp_cell = re.compile(args.clamp_cell)
    clamp_name = re.compile(args.clamp_name)

    # A clamp is known by its instance name, in the hierarchy of an ste_clamp or, where the netlist is
    # flat, by the name that it keeps from that hierarchy. The cell may change drive and threshold.
    def clamp_problem(instance, cell):
        if "/" in instance:
            owner_path, leaf = instance.rsplit("/", 1)
            owner = parents.get(owner_path, "")
            named = owner.startswith(args.clamp_module) and re.fullmatch(r"g_bit\[\d+\]\.u_cell", leaf)
        else:
            named = clamp_name.fullmatch(instance)
        if not named:
            return "is not a clamp by name"
        if not clamp_cell.fullmatch(cell):
            return f"is a clamp by name but a {cell}"
        return None

    def pin_text(record):
        instance, cell, pin, index, _ = record
        if cell == "port":
            return f"port {pin}"
        suffix = "" if index is None else f"[{index}]"
        return f"{instance}/{pin}{suffix} ({cell})"

    def net_text(root):
        if isinstance(root, str):
            return f"constant {root[1:]}"
        path, bit = root
        name = bit_name(bit)
        return f"{path}/{name}" if path else name

    enable_cache = {}
    enable_sources = {}

    def enable_problem(root):
        if root in enable_cache:
            return enable_cache[root]
        seen = {root}
        pending = [root]
        sources = 0
        problem = None
        while pending and problem is None:
            net = pending.pop()
            if isinstance(net, str):
                continue
            if not drivers[net]:
                problem = f"enable net {net_text(net)} has no driver"
                break
            for instance, cell, pin, index, _ in drivers[net]:
                if cell == args.tile_module:
                    problem = f"enable depends on tile pin {instance}/{pin}"
                    break
                if cell == "port" or leaf_kinds.get(cell) == "sequential":
                    sources += 1
                    enable_sources.setdefault(root, set()).add(pin if cell == "port" else f"{instance} ({cell})")
                    continue
                for record, direction in pins_of_instance[instance]:
                    if direction == "input" and record[4] not in seen:
                        seen.add(record[4])
                        pending.append(record[4])
        if problem is None and sources == 0:
            problem = "enable is a constant"
        enable_cache[root] = problem
        return problem

    # every tile output bit
    failures = []
    failed_nets = set()

    def fail(root, text):
        line = f"{net_text(root)}: {text}"
        if line not in failures:
            failed_nets.add(root)
            failures.append(line)

    checked = 0
    unconnected = 0
    clamps_fed = set()
    clamp_enables = []
    tile_instances = sorted({record[0] for records in drivers.values() for record in records
                             if record[1] == args.tile_module})
    if not tile_instances:
        raise SystemExit(f"no instance of {args.tile_module} drives a net in {args.top}")
    for root, records in sorted(drivers.items(), key=lambda item: net_text(item[0])):
        tile_pins = [record for record in records if record[1] == args.tile_module]
        if not tile_pins:
            continue
        checked += 1
        source = pin_text(tile_pins[0])
        if len(records) > 1:
            others = ", ".join(pin_text(record) for record in records[1:])
            fail(root, f"driven by {source} and also by {others}")
            continue
        if not sinks[root]:
            unconnected += 1
            continue
        for sink in sinks[root]:
            instance, cell, pin, _, _ = sink
            problem = clamp_problem(instance, cell) if cell != "port" else "is a port"
            if problem:
                fail(root, f"from {source} reaches {pin_text(sink)} unclamped ({problem})")
                continue
            clamps_fed.add(instance)
            inputs = [record for record, direction in pins_of_instance[instance]
                      if direction == "input" and record[2] != pin]
            clamp_enables.append((root, tile_pins[0], instance, [record[4] for record in inputs]))
            if not inputs:
                fail(root, f"clamp {instance} has no enable input")
                continue
            for record in inputs:
                problem = enable_problem(record[4])
                if problem:
                    fail(root, f"clamp {instance}: {problem}")

    # a clamp by name whose inputs no tile output reaches
    clamps = sorted({record[0] for records in sinks.values() for record in records
                     if record[1] != "port" and clamp_problem(record[0], record[1]) is None})
    for instance in clamps:
        if instance not in clamps_fed:
            inputs = [record for record, direction in pins_of_instance[instance] if direction == "input"]
            failures.append(f"clamp {instance} takes no tile output: "
                            + ", ".join(f"{record[2]} on {net_text(record[4])}" for record in inputs))

    # Each isolation strategy must name the net that enables the clamps of its tile outputs, and each
    # tile output must fall under one strategy. A clamp is an AND gate, so it isolates while that net
    # is low and clamps to 0.
    if args.upf:
        buffer_cell = re.compile(args.buffer_cell)
        strategies = read_isolation(args.upf)
        if not strategies:
            raise SystemExit(f"upf: {args.upf} sets no isolation")
        covering = defaultdict(list)
        signals = {}
        for name, options in strategies:
            if "-elements" in options:
                for element in options["-elements"]:
                    instance, _, port = element.rpartition("/")
                    covering[(instance, port)].append(name)
            elif options.get("-applies_to") == ["outputs"]:
                for instance in tile_instances:
                    for port, direction in tile_directions.items():
                        if direction == "output":
                            covering[(instance, port)].append(name)
            signal = options.get("-isolation_signal", [])
            if len(signal) != 1:
                failures.append(f"isolation {name}: no single isolation signal")
                continue
            if options.get("-isolation_sense") != ["low"] or options.get("-clamp_value") != ["0"]:
                failures.append(f"isolation {name}: sense {options.get('-isolation_sense')} and clamp value "
                                f"{options.get('-clamp_value')}, where an AND clamp isolates on low to 0")
            candidates = [("", (signal[0], None))]
            indexed = re.fullmatch(r"(.+)\[(\d+)\]", signal[0])
            if indexed:
                candidates.append(("", (indexed.group(1), int(indexed.group(2)))))
            known = [key for key in candidates if key in design.parent]
            if not known:
                failures.append(f"isolation {name}: signal {signal[0]} is no net of {args.top}")
                continue
            signals[name] = design.find(known[0])

        def enable_root(net):
            while True:
                sources = drivers[net]
                if len(sources) != 1 or not buffer_cell.fullmatch(sources[0][1]):
                    return net
                inputs = [record for record, direction in pins_of_instance[sources[0][0]] if direction == "input"]
                net = inputs[0][4]

        isolated = 0
        for root, tile_pin, clamp, enables in clamp_enables:
            names = covering.get((tile_pin[0], tile_pin[2]), [])
            if len(names) != 1:
                fail(root, f"{pin_text(tile_pin)} falls under {len(names)} isolation strategies")
                continue
            if names[0] not in signals:
                continue
            if signals[names[0]] not in {enable_root(net) for net in enables}:
                fail(root, f"clamp {clamp} is not enabled by {net_text(signals[names[0]])}, the isolation signal "
                           f"of {names[0]}")
                continue
            isolated += 1
        print(f"isolation: {len(strategies)} strategies, {isolated} clamps enabled by their strategy's signal")

    clamped = checked - unconnected - len(failed_nets)
    print(f"tiles {len(tile_instances)}, tile output bits {checked}, clamped {clamped}, "
          f"unloaded {unconnected}, clamp cells {len(clamps)}, faults {len(failures)}")
    if args.verbose:
        groups = defaultdict(list)
        for root, names in enable_sources.items():
            groups[tuple(sorted(names))].append(net_text(root))
        for names, nets in sorted(groups.items()):
            print(f"{len(nets)} enable nets ({nets[0]} and others) come from: {', '.join(names)}")
    for line in failures:
        print(f"FAIL {line}")
    return 1 if failures else 0


def hierarchy_of(modules, top):
    parents = {}

    def walk(module, path):
        for cell, name, _ in module.instances:
            child = modules.get(cell)
            if child is None or not child.instances:
                continue
            instance_path = f"{path}/{name}" if path else name
            parents[instance_path] = cell
            walk(child, instance_path)

    walk(top, "")
    return parents


if __name__ == "__main__":
    sys.exit(main())
