#!/usr/bin/env python3
"""Trace the scan chains of a placed or final netlist and write the testbench includes."""

import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.X | re.S)

PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            name = value[1:]
            kind, value = ("word", name) if PLAIN.match(name) else ("word", value)
        result.append((kind, value))
    if position != len(text):
        raise NetlistError(f"{source}: unreadable text at the end")
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def constant_bits(value):
    if "'" not in value:
        number, width = int(value), 32
    else:
        width_text, rest = value.split("'", 1)
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(width_text) if width_text else 32
        if re.search(r"[xXzZ?]", digits):
            return ["'x"] * width
        number = int(digits, base)
    return [f"'{(number >> i) & 1}" for i in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.index = 0
        self.source = source

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{item[1]}'"
                               f" near token {self.index}")
        self.index += 1
        return item[1]

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "word":
            raise NetlistError(f"{self.source}: unexpected '{value}' in a connection")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.source}: expected 'module', found '{word}'")
            module = Module(self.take())
            self.header(module)
            self.body(module)
            result[module.name] = module
        return result

    def header(self, module):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameters in module {module.name}")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in DIRECTIONS:
                    raise NetlistError(f"{self.source}: ANSI ports in module {module.name}")
                if word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")

    def declaration(self, module, direction):
        while self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if direction:
                module.ports[name] = direction
            if bounds:
                module.ranges[name] = bounds
            if self.take() == ";":
                return

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in DIRECTIONS:
                self.declaration(module, word)
            elif word in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.declaration(module, None)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameterized instance of {cell}")
        name = self.take()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokens(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


def pin_bits(module, pin, width):
    if pin in module.ranges:
        bits = module.bits(pin)
        if len(bits) != width:
            raise NetlistError(f"{module.name}.{pin} is {len(bits)} bits wide, connected to {width}")
        return bits
    if width != 1:
        raise NetlistError(f"{module.name}.{pin} is one bit wide, connected to {width}")
    return [pin]


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_sequential(cell):
    return re.match(r"^(SDF|DFF|ASYNC_DFF|DLL|DHL)", cell) is not None


class Design:
    """Drivers and pins of every module that the level uses."""

    def __init__(self, modules, library):
        self.modules = modules
        self.models = {**library, **modules}
        self.drivers = {}
        self.loads = {}
        self.chains = {}
        self.cones = {}
        self.flops = {}

    def direction(self, cell, pin):
        return self.models[cell].ports.get(pin)

    def connections(self, module, index):
        cell, name, pins = module.instances[index]
        result = {}
        for pin, nets in pins.items():
            if not nets:
                continue
            if pin not in self.models[cell].ports:
                raise NetlistError(f"{cell} has no pin {pin} ({name})")
            for bit, net in zip(pin_bits(self.models[cell], pin, len(nets)), nets):
                result[bit] = net
        return result

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = defaultdict(list)
        for port, direction in module.ports.items():
            if direction in ("input", "inout"):
                for bit in module.bits(port):
                    drivers[bit].append(("port", bit))
        for left, right in module.assigns:
            drivers[left].append(("assign", right))
        for index, (cell, name, pins) in enumerate(module.instances):
            if not pins:
                continue
            if cell not in self.models:
                raise NetlistError(f"no model or pin directions for cell {cell} ({name})")
            for bit, net in self.connections(module, index).items():
                pin = bit.split("[")[0]
                if self.direction(cell, pin) == "output":
                    drivers[net].append(("pin", index, bit))
        self.drivers[module.name] = drivers
        return drivers

    def all_flops(self, module_name):
        """Hierarchical names of every scan flop and of every other sequential cell."""
        if module_name in self.flops:
            return self.flops[module_name]
        module = self.modules[module_name]
        scan, other = set(), {}
        for cell, name, pins in module.instances:
            if cell in self.modules:
                below_scan, below_other = self.all_flops(cell)
                scan.update(f"{name}/{flop}" for flop in below_scan)
                other.update((f"{name}/{flop}", kind) for flop, kind in below_other.items())
            elif is_scan_flop(cell):
                scan.add(name)
            elif is_sequential(cell):
                other[name] = cell
        self.flops[module_name] = (scan, other)
        return scan, other

    def load_map(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = defaultdict(list)
        for port, direction in module.ports.items():
            if direction in ("output", "inout"):
                for bit in module.bits(port):
                    loads[bit].append(("port", bit))
        for left, right in module.assigns:
            loads[right].append(("assign", left))
        for index, (cell, name, pins) in enumerate(module.instances):
            if not pins:
                continue
            for bit, net in self.connections(module, index).items():
                if self.direction(cell, bit.split("[")[0]) == "input":
                    loads[net].append(("pin", index, bit))
        self.loads[module.name] = loads
        return loads

    def forward(self, module_name, in_bit):
        """Scan flops fed from an input bit through SI pins, and the output bits reached."""
        key = (module_name, in_bit)
        if key in self.cones:
            return self.cones[key]
        module = self.modules[module_name]
        loads = self.load_map(module)
        flops, outputs = set(), set()
        pending, seen = [in_bit], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                if load[0] == "port":
                    outputs.add(load[1])
                    continue
                if load[0] == "assign":
                    pending.append(load[1])
                    continue
                _, index, bit = load
                cell, name, _ = module.instances[index]
                pins = self.connections(module, index)
                if is_scan_flop(cell) and bit == "SI":
                    flops.add(name)
                    following = ["QN"]
                elif cell.startswith(("BUF", "HB", "INV")) or (cell.startswith("DLL") and bit == "D"):
                    following = [pin for pin, direction in self.models[cell].ports.items()
                                 if direction == "output"]
                elif cell in self.modules and bit.startswith("scan_in["):
                    below_flops, below_outputs = self.forward(cell, bit)
                    flops.update(f"{name}/{flop}" for flop in below_flops)
                    following = sorted(below_outputs)
                else:
                    continue
                pending.extend(pins[pin] for pin in following if pin in pins)
        self.cones[key] = (flops, outputs)
        return flops, outputs

    def trace(self, module_name, out_bit):
        """Walk back from an output bit to an input port, through SI and QN."""
        key = (module_name, out_bit)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        result = {"flops": [], "inversions": 0, "latches": [], "end": None, "broken": None}
        net = out_bit
        seen = set()
        while True:
            if net in seen:
                result["broken"] = f"loop at net {net}"
                break
            seen.add(net)
            if net.startswith("'"):
                result["broken"] = f"tied to {net[1:]}"
                break
            sources = drivers.get(net, [])
            if len(sources) != 1:
                result["broken"] = f"net {net} has {len(sources)} drivers"
                break
            source = sources[0]
            if source[0] == "port":
                if module.ports.get(net.split("[")[0]) != "input":
                    result["broken"] = f"reaches port {net}"
                else:
                    result["end"] = net
                break
            if source[0] == "assign":
                net = source[1]
                continue
            _, index, bit = source
            cell, name, _ = module.instances[index]
            pins = self.connections(module, index)
            if is_scan_flop(cell) and bit == "QN":
                result["flops"].append(name)
                result["inversions"] += 1
                following = "SI"
            elif cell.startswith(("BUF", "HB")):
                following = "A"
            elif cell.startswith("INV"):
                result["inversions"] += 1
                following = "A"
            elif cell.startswith("DLL") and bit == "Q":
                result["latches"].append(name)
                following = "D"
            elif cell in self.modules and bit.startswith("scan_out["):
                below = self.trace(cell, bit)
                if below["broken"]:
                    result["broken"] = f"inside {name}: {below['broken']}"
                    break
                result["flops"].extend(f"{name}/{flop}" for flop in below["flops"])
                result["inversions"] += below["inversions"]
                result["latches"].extend(f"{name}/{latch}" for latch in below["latches"])
                following = below["end"]
            else:
                result["broken"] = f"net {net} is driven by {cell} {name}.{bit}"
                break
            if following not in pins:
                result["broken"] = f"{name}.{following} is open"
                break
            net = pins[following]
        self.chains[key] = result
        return result


LIBRARY_MODULE = re.compile(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", re.S)
LIBRARY_PORTS = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*"
                           r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                           r"([A-Za-z_]\w*(?:\s*,\s*(?!(?:input|output|inout)\b)[A-Za-z_]\w*)*)")


def library_modules(paths):
    """Pin directions and widths of the cell and macro models, from their declarations only."""
    library = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in LIBRARY_MODULE.finditer(text):
            module = Module(match.group(1))
            for port in LIBRARY_PORTS.finditer(match.group(2)):
                direction, msb, lsb, names = port.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    module.ports[name] = direction
                    module.port_order.append(name)
                    if msb is not None:
                        module.ranges[name] = (int(msb), int(lsb))
            library[module.name] = module
    return library


def reset_copies(design, level, candidates, synchronizers, cleared=False):
    """Flops of the level's own module whose reset pin a reset synchronizer drives.

    A copy has D tied high and its reset pin driven by a reset synchronizer's
    output through a few gates (buffers and the scan_mode override), so it is
    one more synchronizer stage and stays off the chains like the others.
    With cleared, the flops of any D whose reset pin is so driven are found:
    the ready flops that clear with their synchronized reset (RTL of commit
    6cb935c), in the top from a reset copy such as fabric_reset_n, which the
    caller then passes among the synchronizers. The kit has no scan flop with
    an asynchronous reset, so they stay off the chains by design, and the
    trace names them.
    """
    module = design.modules[level]
    drivers = design.driver_map(module)
    index_of = {name: index for index, (cell, name, pins) in enumerate(module.instances)}
    stages = set(synchronizers)
    found = []
    for flop in candidates:
        if "/" in flop or flop not in index_of:
            continue
        pins = design.connections(module, index_of[flop])
        tie = pins.get("D")
        driver = drivers.get(tie, [])
        tied = tie in ("1'b1", "1'h1") or (len(driver) == 1 and driver[0][0] == "pin"
                                            and module.instances[driver[0][1]][0].startswith("TIEHI"))
        reaches = False
        pending, seen = [(pins.get("RESETN"), 0)], set()
        while pending and not reaches:
            net, depth = pending.pop()
            source = drivers.get(net, [])
            if net in seen or depth > 8 or len(source) != 1 or source[0][0] != "pin":
                continue
            seen.add(net)
            cell, name, _ = module.instances[source[0][1]]
            if name in stages:
                reaches = True
            elif not is_sequential(cell) and cell in design.models:
                for bit, input_net in design.connections(module, source[0][1]).items():
                    if design.direction(cell, bit.split("[")[0]) == "input":
                        pending.append((input_net, depth + 1))
        if reaches and (tied or cleared):
            found.append(flop)
    return found


def nested_cleared(design, level, candidates, synchronizers):
    """Reset copies and cleared ready flops inside the level's hardened blocks.

    reset_copies looks at the level's own module only. In the top, the
    partitions' ready flops (u_port_N/...) are judged the same way within the
    partition's module, with the partition's own reset synchronizers, as the
    partition's own trace judges them.
    """
    module = design.modules[level]
    cells = {name: cell for cell, name, pins in module.instances}
    groups = defaultdict(list)
    for flop in candidates:
        if "/" in flop:
            prefix, rest = flop.split("/", 1)
            groups[prefix].append(rest)
    found = []
    for prefix, rests in sorted(groups.items()):
        cell = cells.get(prefix)
        if cell not in design.modules:
            continue
        inner_sync = [name.split("/", 1)[1] for name in synchronizers if name.startswith(prefix + "/")]
        inner_copies = reset_copies(design, cell, sorted(rests), inner_sync)
        inner_cleared = reset_copies(design, cell, sorted(set(rests) - set(inner_copies)),
                                     inner_sync + inner_copies, cleared=True)
        found += [f"{prefix}/{name}" for name in inner_copies + inner_cleared]
    return found


def testbench_files(level, module, chains, out):
    clocks = [port for port in module.port_order if re.search(r"clk", port)]
    resets = [port for port in module.port_order if re.search(r"rst_n", port)]
    lines = [f"// Generated by scripts/scan_shift_trace.py for {level}", f"{level} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in clocks:
            value = "scan_clk"
        elif port in resets:
            value = "1'b1"
        elif port in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(f"{out}/scan_shift_dut.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lengths = [len(chain["flops"]) if not chain["broken"] else -1 for chain in chains]
    inverted = [chain["inversions"] % 2 for chain in chains]
    with open(f"{out}/scan_shift_chains.svh", "w") as handle:
        handle.write(f"// Generated by scripts/scan_shift_trace.py for {level}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths + [0])};\n")
        handle.write("localparam int TRACED_LENGTH [CHAINS] = '{" +
                     ", ".join(str(length) for length in lengths) + "};\n")
        handle.write("localparam int FED_LENGTH [CHAINS] = '{" +
                     ", ".join(str(chain["fed"]) for chain in chains) + "};\n")
        handle.write("localparam bit TRACED_INVERTED [CHAINS] = '{" +
                     ", ".join(str(bit) for bit in inverted) + "};\n")
    return clocks, resets


CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_R"


def stubs(modules, library, level, path):
    """Empty models for physical-only cells, and the other clock gate sizes.

    Every ICG size and Vt of the kit has the function of the one clock gate
    modelled in the testbench, so a resized gate becomes a wrapper of it.
    """
    missing = {}
    gates = set()
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in modules or cell in library:
                continue
            if re.match(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$", cell) and CLOCK_GATE_MODEL in library:
                gates.add(cell)
            elif pins:
                raise NetlistError(f"no model for cell {cell} ({name} in {module.name})")
            else:
                missing[cell] = missing.get(cell, 0) + 1
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_shift_trace.py for {level}\n")
        for cell in sorted(missing):
            handle.write(f"module {cell};\nendmodule\n")
        for cell in sorted(gates):
            handle.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  {CLOCK_GATE_MODEL} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         "endmodule\n")
            library[cell] = library[CLOCK_GATE_MODEL]
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
        library = library_modules(args.library)
        for name in list(library):
            if name in modules:
                del library[name]
        if args.level not in modules:
            raise NetlistError(f"no module {args.level} in {' '.join(args.netlist)}")
        top = modules[args.level]
        physical = stubs(modules, library, args.level, f"{args.out}/scan_shift_stubs.v")
        design = Design(modules, library)

        if "scan_out" not in top.ranges or "scan_in" not in top.ranges:
            raise NetlistError(f"{args.level} has no scan_in and scan_out buses")
        msb, lsb = top.ranges["scan_out"]
        chains = [design.trace(args.level, f"scan_out[{i}]") for i in range(lsb, msb + 1)]
    except NetlistError as error:
        print(f"trace: {error}")
        return 1

    failed = False
    reached = defaultdict(list)
    summary = []
    for index, chain in enumerate(chains):
        for flop in chain["flops"]:
            reached[flop].append(index)
        expected = f"scan_in[{index}]"
        fed, _ = design.forward(args.level, expected)
        chain["fed"] = len(fed)
        if chain["broken"]:
            state = f"broken, {chain['broken']}"
            failed = True
        elif chain["end"] != expected:
            state = f"starts at {chain['end']}, not {expected}"
            failed = True
        elif fed != set(chain["flops"]):
            state = f"{len(fed - set(chain['flops']))} flops fed from {expected} are off the path"
            failed = True
        else:
            state = "ok"
        print(f"trace chain {index:2d}: {len(fed)} flops fed from {expected},"
              f" {len(chain['flops'])} on the path to scan_out[{index}],"
              f" {chain['inversions']} inversions, {len(chain['latches'])} lockup latches, {state}")
        summary.append({"chain": index, "fed": len(fed), "flops": len(chain["flops"]),
                        "inversions": chain["inversions"], "latches": len(chain["latches"]),
                        "end": chain["end"], "broken": chain["broken"]})

    scan, other = design.all_flops(args.level)
    twice = sorted(flop for flop, where in reached.items() if len(where) > 1)
    missed = sorted(scan - set(reached))
    # The reset synchronizers are the stages of uwt_reset_sync, which keep
    # their asynchronous flops and are the only ones allowed off the chains.
    lockup = {latch for chain in chains for latch in chain["latches"]}
    synchronizers = sorted(flop for flop in other if re.search(r"reset.*\.stages\[", flop))
    copies = reset_copies(design, args.level, sorted(set(other) - set(synchronizers) - lockup), synchronizers)
    cleared = reset_copies(design, args.level, sorted(set(other) - set(synchronizers) - lockup - set(copies)),
                           synchronizers + copies, cleared=True)
    cleared += nested_cleared(design, args.level,
                              sorted(set(other) - set(synchronizers) - lockup - set(copies) - set(cleared)),
                              synchronizers)
    stray = sorted(set(other) - set(synchronizers) - lockup - set(copies) - set(cleared))
    if copies:
        print(f"trace: {len(copies)} reset copies outside the chains, each a flop with D tied high"
              f" whose reset comes from a reset synchronizer")
    if cleared:
        print(f"trace: {len(cleared)} flops outside the chains by design, cleared asynchronously by a reset"
              f" synchronizer or a reset copy: {', '.join(cleared)}")
    print(f"trace: {len(scan)} scan flops, {len(reached)} on chains, {len(missed)} on none,"
          f" {len(twice)} on two; {len(synchronizers)} reset synchronizer flops outside")
    for label, names in (("on no chain", missed), ("on two chains", twice),
                         ("outside the chains and not a reset synchronizer", stray)):
        if names:
            failed = True
            print(f"trace: {len(names)} flops {label}, for example {', '.join(names[:4])}")
    if physical:
        print("trace: physical-only cells left out of the simulation: " +
              ", ".join(f"{cell} {count}" for cell, count in sorted(physical.items())))

    clocks, resets = testbench_files(args.level, top, chains, args.out)
    print(f"trace: scan clock on {' '.join(clocks)}, resets held released: {' '.join(resets)}")
    with open(f"{args.out}/trace.json", "w") as handle:
        json.dump({"chains": summary, "scan_flops": len(scan), "missed": missed,
                   "twice": twice, "stray": stray}, handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
