#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path("/opt/orfs/flow/platforms/asap7")
KIT_CELLS = KIT / "verilog" / "stdcell"
OWN_CELLS = ROOT / "tb" / "cells"

SHIFT_PERIOD = 2.5    # ns, 400 MHz
COPY_STEP = 0.625     # ns between scan clock copies
SAMPLE_AFTER = 0.3125  # ns after a copy's edge, halfway to the next copy's edge
WINDOW_LEAD = 0.2     # ns from the dump window's start to the next edge of scan_clk0
WALK_BLOCK = 48       # bits of the walking-one block at the head of each pattern
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(
    r"(//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(\S)",
    re.S,
)


class NetlistError(Exception):
    pass


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.cells = []     # (cell type, instance, {pin: [net bits]})
        self.assigns = []   # (driven bit, driving bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def tokenize(text):
    for match in TOKEN.finditer(text):
        comment, escaped, name, based, number, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join(ch if ch in "xXzZ" else format(int(ch, 16), "04b") for ch in digits)
    else:
        binary = format(int(digits, 10 if base == "d" else 8), "b")
    binary = binary.rjust(int(width), "0")[-int(width):]
    return [f"1'b{ch.lower()}" for ch in binary]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            kind, word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, word = self.take()
                if kind == "id":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign width mismatch in {module.name}")
                module.assigns.extend(zip(left, right))
            elif kind == "id":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected '{word}' in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()[1]
            module.nets.add(name)
            if span:
                module.ranges[name] = span
            if direction != "wire":
                module.directions[name] = direction
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            return constant_bits(word)
        if kind != "id":
            raise NetlistError(f"unexpected '{word}' in an expression of {module.name}")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    def instance(self, module):
        cell_type = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.cells.append((cell_type, name, pins))


def read_netlist(path):
    return Parser(Path(path).read_text()).modules()


# Verilog does not allow an instance and a net of one name in a module, which the placed top
# has where repeaters were named after their output nets. Such instances are renamed in a copy.
def simulation_netlist(path, module, work):
    clashes = {name for _, name, _ in module.cells if name in module.nets}
    if not clashes:
        return path, 0
    instance = re.compile(r"^(\s+\S+\s+)(\\\S+|\S+)(\s+\()")
    lines = []
    done = 0
    for line in Path(path).read_text().splitlines(keepends=True):
        match = instance.match(line)
        if match and match.group(2).lstrip("\\") in clashes:
            done += 1
            name = match.group(2)
            renamed = f"{name}_cell " if name.startswith("\\") else f"{name}_cell"
            line = match.group(1) + renamed + line[match.end(2):]
        lines.append(line)
    if done != len(clashes):
        raise NetlistError(f"{path}: renamed {done} of {len(clashes)} instances that share a net's name")
    copy = work / f"{Path(path).stem}_sim.v"
    copy.write_text(f"// Written by scripts/scan_shift_sim.py from {path}, {len(clashes)} instances renamed\n"
                    + "".join(lines))
    return copy, len(clashes)


# CELL LIBRARY
def kit_model_files():
    files = sorted(KIT_CELLS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    # Flops and clock gates come from the own models, so the kit's sequential file stays out.
    files = [path for path in files if "_SEQ_" not in path.name]
    if len(files) < 4:
        raise NetlistError(f"kit cell models not found under {KIT_CELLS}")
    return files


def read_cell_pins(files):
    header = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)endmodule", re.S | re.M)
    declaration = re.compile(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
    pins = {}
    for path in files:
        for name, ports, body in header.findall(path.read_text()):
            directions = {}
            for direction, names in declaration.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            pins[name] = ([port.strip() for port in ports.split(",")], directions)
    return pins


def cell_class(cell_type):
    if cell_type.startswith("SDFH"):
        return "flop"
    if re.match(r"(DFF|DHL|DLL|SDFL)", cell_type):
        return "other_flop"
    if cell_type.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(BUF|HB|CKBUF)", cell_type):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell_type):
        return "inverter"
    if re.match(r"AND[2-5]x", cell_type):
        return "and"
    if re.match(r"NAND[2-5]x", cell_type):
        return "nand"
    return "logic"


def r_name(cell_type):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell_type)


# CONNECTIVITY
class Design:
    """One netlist module with its drivers and loads, as the chains are traced through it."""

    def __init__(self, module, cell_pins, macros):
        self.module = module
        self.cell_pins = cell_pins
        self.macros = macros
        self.inputs = set(module.port_bits("input"))
        self.drivers = {}
        self.shorted = {}
        self.loads = {}
        self.cells = {}
        for cell_type, name, pins in module.cells:
            if PHYSICAL.match(cell_type) and not pins:
                continue
            directions = self.directions(cell_type)
            bit_pins = {}
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction not in ("input", "output"):
                    raise NetlistError(f"{name}: no direction for pin {pin} of {cell_type}")
                pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, bits):
                    bit_pins[pin_bit] = net
                    if direction == "output":
                        self.drive(net, name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.cells[name] = (cell_type, bit_pins)
        for driven, driving in module.assigns:
            self.cells[f"assign {driven}"] = ("assign", {"A": driving, "Y": driven})
            self.drive(driven, f"assign {driven}", "Y")
            self.loads.setdefault(driving, []).append((f"assign {driven}", "A"))
        self.outputs = set(module.port_bits("output"))

    def drive(self, net, name, pin):
        if net in self.drivers or net in self.inputs:
            self.shorted.setdefault(net, [self.drivers.get(net, ("port", net))]).append((name, pin))
        self.drivers[net] = (name, pin)

    def directions(self, cell_type):
        if cell_type == "assign":
            return {"A": "input", "Y": "output"}
        if cell_type in self.macros:
            return self.macros[cell_type]
        model = r_name(cell_type)
        if model.startswith("SDFH"):
            return {"QN": "output", "D": "input", "SE": "input", "SI": "input", "CLK": "input"}
        if model.startswith("ICG"):
            return {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        if model not in self.cell_pins:
            raise NetlistError(f"no model for cell {cell_type}")
        return self.cell_pins[model][1]

    def kind(self, name):
        cell_type = self.cells[name][0]
        if cell_type == "assign":
            return "buffer"
        if cell_type in self.macros:
            return "macro"
        return cell_class(cell_type)

    def output_net(self, name):
        cell_type, pins = self.cells[name]
        directions = self.directions(cell_type)
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                return net
        return None

    def held_high_nets(self):
        value = {}
        pending = [(port, 1) for port in ("scan_en", "test_mode") if self.module.directions.get(port) == "input"]
        while pending:
            net, level = pending.pop()
            if net in value:
                continue
            value[net] = level
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "buffer":
                    pending.append((self.output_net(name), level))
                elif kind == "inverter":
                    pending.append((self.output_net(name), 1 - level))
        return {net for net, level in value.items() if level == 1}

    def next_links(self, start, held):
        found = []
        seen = set()
        pending = [(start, 0)]
        while pending:
            net, parity = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if net in self.outputs and re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, parity))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", name, parity))
                elif kind == "macro" and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("macro", (name, pin), parity))
                elif kind == "buffer":
                    pending.append((self.output_net(name), parity))
                elif kind == "inverter":
                    pending.append((self.output_net(name), parity ^ 1))
                elif kind in ("and", "nand"):
                    cell_type, pins = self.cells[name]
                    others = [other for other_pin, other in pins.items()
                              if other_pin != pin and self.directions(cell_type).get(other_pin) == "input"]
                    if all(other in held for other in others):
                        pending.append((self.output_net(name), parity ^ (kind == "nand")))
        return found

    def clock_ports(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = set()
        ports = set()
        if self.module.directions.get(net) == "input" and net not in ("test_mode", "scan_en"):
            ports.add(net)
        driver = self.drivers.get(net)
        if driver:
            name, pin = driver
            kind = self.kind(name)
            cell_type, pins = self.cells[name]
            if kind == "clock_gate":
                ports |= self.clock_ports(pins.get("CLK"), memo)
            elif kind not in ("flop", "other_flop", "macro"):
                for input_pin, input_net in pins.items():
                    if self.directions(cell_type).get(input_pin) == "input":
                        ports |= self.clock_ports(input_net, memo)
        memo[net] = ports
        return ports

    def trace(self, tile_chains):
        held = self.held_high_nets()
        if "scan_en" not in held:
            raise NetlistError(f"{self.module.name} has no scan_en input")
        memo = {}
        chains = {}
        on_chain = {}
        problems = [f"net {net} has {len(drivers)} drivers: {', '.join(name for name, _ in drivers)}"
                    for net, drivers in sorted(self.shorted.items())]
        inputs = sorted(int(bit[8:-1]) for bit in self.module.port_bits("input") if re.fullmatch(r"scan_in\[\d+\]", bit))
        if not inputs:
            raise NetlistError(f"{self.module.name} has no scan_in port")
        for index in inputs:
            net = f"scan_in[{index}]"
            order = []
            parities = []   # of each flop's QN against scan_in
            clocks = set()
            parity = 0
            scan_out = None
            while net is not None:
                links = self.next_links(net, held)
                if len(links) != 1:
                    problems.append(f"chain {index}: {len(links)} links after {len(order)} flops from net {net}")
                    break
                kind, target, link_parity = links[0]
                parity ^= link_parity
                if kind == "port":
                    scan_out = target
                    break
                if kind == "flop":
                    if target in on_chain:
                        problems.append(f"chain {index}: {target} is already on chain {on_chain[target]}")
                        break
                    on_chain[target] = index
                    order.append(target)
                    pins = self.cells[target][1]
                    clocks.add(frozenset(self.clock_ports(pins.get("CLK"), memo)))
                    parity ^= 1
                    parities.append(parity)
                    net = pins.get("QN")
                else:
                    tile, pin = target
                    chain = tile_chains.get(pin)
                    if chain is None:
                        problems.append(f"chain {index}: {tile} {pin} starts no tile chain")
                        break
                    order.extend(f"{tile}/{flop}" for flop in chain["order"])
                    parities.extend(parity ^ inner for inner in chain["parities"])
                    pins = self.cells[tile][1]
                    clocks.add(frozenset(self.clock_ports(pins.get("clk"), memo)))
                    parity ^= chain["inversion"]
                    net = pins.get(chain["scan_out"])
                if net is None:
                    problems.append(f"chain {index}: link after {order[-1]} is not connected")
            if scan_out is None:
                problems.append(f"chain {index}: scan_in[{index}] does not reach a scan_out port")
                continue
            if len(clocks) != 1:
                problems.append(f"chain {index}: flops on clocks {sorted(map(sorted, clocks))}")
            ports = sorted(next(iter(clocks))) if clocks else []
            scan_clocks = [port for port in ports if port.startswith("scan_clk")]
            clock = scan_clocks[0] if len(scan_clocks) == 1 else ports[0] if len(ports) == 1 else None
            if clock is None:
                problems.append(f"chain {index}: no single shift clock among {ports}")
            chains[f"scan_in[{index}]"] = {"index": index, "scan_out": scan_out, "order": order,
                                            "parities": parities, "inversion": parity, "clock": clock}
        flops = [name for name in self.cells if self.kind(name) == "flop"]
        missing = [name for name in flops if name not in on_chain]
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        others = [name for name in self.cells if self.kind(name) == "other_flop"]
        if others:
            problems.append(f"{len(others)} flops without scan, first {others[0]}")
        return chains, problems


# CHAIN DESCRIPTION
def read_description(path):
    if not path.exists():
        raise NetlistError(f"scan chain description {path} not found")
    description = {"entries": {}}
    chain = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        if key == "chain":
            chain = {"index": int(fields[1]), "order": []}
            description["entries"][int(fields[1])] = chain
        elif chain is None:
            description[key] = fields[1] if len(fields) > 1 else ""
        elif key == "flop":
            if int(fields[1]) != len(chain["order"]) + 1:
                raise NetlistError(f"{path}: flop {fields[1]} out of order in chain {chain['index']}")
            chain["order"].append(fields[2])
        elif key in ("length", "inversion"):
            chain[key] = int(fields[1])
        else:
            chain[key] = fields[1]
    return description


def compare(traced, described, problems):
    if described.get("result") != "PASS":
        problems.append(f"the description records result {described.get('result')}")
    chains = described["entries"]
    for chain in traced.values():
        index = chain["index"]
        entry = chains.get(index)
        if entry is None:
            problems.append(f"chain {index}: not in the description")
            continue
        for key, mine in (("scan_out", chain["scan_out"]), ("length", len(chain["order"])),
                          ("inversion", chain["inversion"]), ("clock", chain["clock"])):
            if entry.get(key) != mine:
                problems.append(f"chain {index}: {key} {mine} in the netlist, {entry.get(key)} in the description")
        if entry["order"] != chain["order"]:
            first = next((i for i, (a, b) in enumerate(zip(entry["order"], chain["order"])) if a != b),
                         min(len(entry["order"]), len(chain["order"])))
            problems.append(f"chain {index}: flop order differs from the description at position {first + 1}")
    for index in chains:
        if f"scan_in[{index}]" not in traced:
            problems.append(f"chain {index}: in the description but not traced")


# PATTERNS
def pattern(index, length):
    bits = [0] * WALK_BLOCK
    bits[8 + index % 32] = 1
    while len(bits) < length:
        bits.append((len(bits) - WALK_BLOCK) // 2 % 2)
    return bits[:length]


# TESTBENCH
def testbench(top, chains, cycles, window_start, window_cycles, stimulus, samples, vcd, tiles):
    scan_width = len(top.bits("scan_in"))
    clocks = sorted({chain["clock"] for chain in chains.values()})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in top.ports:
        if port in ("scan_in", "scan_out"):
            continue
        width = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] " if port in top.ranges else ""
        kind = "reg" if top.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines += [f"  reg [{scan_width - 1}:0] scan_in;", f"  wire [{scan_width - 1}:0] scan_out;",
              f"  reg [{scan_width - 1}:0] stimulus [0:{cycles}];", "  integer samples;", ""]
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in top.ports))
    lines += ["  );", ""]

    # constant inputs and clocks
    lines += ["  initial begin", f'    $readmemb("{stimulus}", stimulus);', f'    samples = $fopen("{samples}", "w");']
    for port in top.ports:
        if top.directions[port] != "input" or port == "scan_in":
            continue
        value = 1 if port in ("scan_en", "test_mode") else 0
        literal = f"'{value}" if port in top.ranges else str(value)
        lines.append(f"    {port} = {literal};")
    lines += ["    scan_in = stimulus[0];", "  end", ""]

    # shift clocks, each copy offset from the last
    for clock in clocks:
        copy = int(clock[-1]) if clock.startswith("scan_clk") else 0
        first_edge = SHIFT_PERIOD + copy * COPY_STEP
        members = sorted(chain["index"] for chain in chains.values() if chain["clock"] == clock)
        counter = f"edges_{clock}"
        lines += [f"  integer {counter} = 0;", "  initial begin", f"    #{first_edge};",
                  f"    repeat ({cycles}) begin", f"      {clock} = 1;", f"      #{SHIFT_PERIOD / 2};",
                  f"      {clock} = 0;", f"      #{SHIFT_PERIOD / 2};", "    end", "  end", "",
                  f"  always @(posedge {clock}) begin", f"    #{SAMPLE_AFTER};",
                  f"    {counter} = {counter} + 1;",
                  f'    $fwrite(samples, "{clock} %0d %b\\n", {counter}, scan_out);']
        lines += [f"    scan_in[{index}] = stimulus[{counter}][{index}];" for index in members]
        lines += ["  end", ""]

    # activity of the steady shift, after every chain holds known data
    # The run ends with the window, so that the dump holds no $dumpoff section.
    start = (window_start + 1) * SHIFT_PERIOD - WINDOW_LEAD
    # Two levels take in every cell's pins, which is where the power tools annotate activity.
    lines += ["  initial begin", f"    #{start};", f'    $dumpfile("{vcd}");', "    $dumpvars(2, dut);"]
    lines += [f"    $dumpvars(2, dut.\\{tile} );" for tile in tiles]
    lines += [f"    #{window_cycles * SHIFT_PERIOD};", "    $dumpflush;", "    $fclose(samples);", "    $finish;",
              "  end", "",
              "endmodule", ""]
    return "\n".join(lines)


def alias_models(used, cell_pins):
    lines = ["`timescale 1ns/1ps", ""]
    for cell_type in sorted(used):
        model = r_name(cell_type)
        if PHYSICAL.match(cell_type):
            lines += [f"module {cell_type};", "endmodule", ""]
            continue
        if model.startswith("SDFH"):
            ports, target = ["QN", "D", "SE", "SI", "CLK"], "scan_flop_model"
        elif model.startswith("ICG"):
            ports, target = ["GCLK", "ENA", "SE", "CLK"], "clock_gate_model"
        elif cell_type == model:
            continue
        else:
            ports, target = cell_pins[model][0], model
        connections = ", ".join(f".{port}({port})" for port in ports)
        directions = cell_pins.get(model, (None, {"QN": "output", "GCLK": "output"}))[1]
        lines.append(f"module {cell_type} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions.get(port, 'input')} {port};")
        lines += [f"  {target} model ({connections});", "endmodule", ""]
    return "\n".join(lines)


# CHECK OF THE SAMPLES
def check_samples(path, chains, cycles, scan_width):
    seen = {}
    for line in Path(path).read_text().splitlines():
        clock, edge, bits = line.split()
        seen[(clock, int(edge))] = bits
    results = {}
    for chain in chains.values():
        index, length, inversion = chain["index"], len(chain["order"]), chain["inversion"]
        column = scan_width - 1 - index
        observed = []
        for edge in range(1, cycles + 1):
            bits = seen.get((chain["clock"], edge))
            if bits is None:
                raise NetlistError(f"no sample of {chain['clock']} at edge {edge}")
            observed.append(bits[column].lower())
        sent = pattern(index, cycles)

        # The sample after edge n shows the bit sent before edge n - length + 1.
        unknown = [n for n in range(length, cycles + 1) if observed[n - 1] not in "01"]
        wrong = [n for n in range(length, cycles + 1)
                 if observed[n - 1] in "01" and int(observed[n - 1]) != sent[n - length] ^ inversion]
        measured = None
        for delay in range(1, cycles - WALK_BLOCK + 1):
            for flip in (0, 1):
                if all(observed[n - 1] in "01" and int(observed[n - 1]) == sent[n - delay] ^ flip
                       for n in range(delay, cycles + 1)):
                    measured = (delay, flip)
                    break
            if measured:
                break
        results[index] = {"unknown": unknown, "wrong": wrong, "measured": measured, "flushed": cycles - length + 1}
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("netlist", type=Path, help="netlist of the level, as written by OpenROAD")
    parser.add_argument("--tile-netlist", type=Path, help="netlist of hsr_tile, needed for the top")
    parser.add_argument("--description", type=Path, help="scan chain description (default build/<level>/scan_chains.txt)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan_sim")
    parser.add_argument("--vcd-cycles", type=int, default=20, help="shift cycles in the activity dump")
    parser.add_argument("--trace-only", action="store_true", help="trace and compare, without simulation")
    args = parser.parse_args()
    started = time.time()

    problems = []
    modules = read_netlist(args.netlist)
    instantiated = {cell_type for module in modules.values() for cell_type, _, _ in module.cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise NetlistError(f"{args.netlist}: top module not unique among {sorted(modules)}")
    level = tops[0]
    top = modules[level]

    cell_files = kit_model_files()
    # Icarus cannot read the specify block of the kit's plane model, so an own model stands in.
    ram_file = OWN_CELLS / "fakeram7_256x34.v"
    cell_pins = read_cell_pins(cell_files + [ram_file])
    macros = {"fakeram7_256x34": cell_pins["fakeram7_256x34"][1]}

    tile_chains = {}
    tiles = []
    if "hsr_tile" in instantiated:
        if not args.tile_netlist:
            raise NetlistError("the top instantiates hsr_tile, so --tile-netlist is needed")
        tile_modules = read_netlist(args.tile_netlist)
        if "hsr_tile" not in tile_modules:
            raise NetlistError(f"{args.tile_netlist} has no module hsr_tile")
        macros["hsr_tile"] = tile_modules["hsr_tile"].directions
        tile_design = Design(tile_modules["hsr_tile"], cell_pins, {})
        traced, tile_problems = tile_design.trace({})
        problems += [f"hsr_tile: {problem}" for problem in tile_problems]
        tile_chains = traced
        tiles = [name for cell_type, name, _ in top.cells if cell_type == "hsr_tile"]

    design = Design(top, cell_pins, macros)
    chains, trace_problems = design.trace(tile_chains)
    problems += trace_problems
    description_path = args.description or ROOT / "build" / level / "scan_chains.txt"
    compare(chains, read_description(description_path), problems)

    print(f"SCAN SIM {level}: netlist {args.netlist}, description {description_path}")
    for chain in sorted(chains.values(), key=lambda chain: chain["index"]):
        print(f"SCAN SIM traced chain {chain['index']:2d}: {len(chain['order']):4d} flops, "
              f"inversion {chain['inversion']}, clock {chain['clock']}, {chain['scan_out']}")
    chains = {key: chain for key, chain in chains.items() if chain["clock"]}
    if args.trace_only or not chains:
        for problem in problems:
            print(f"SCAN SIM problem: {problem}")
        print(f"SCAN SIM {'FAIL' if problems else 'TRACE PASS'} ({time.time() - started:.0f} s)")
        return 1 if problems else 0

    # SIMULATION
    work = args.out / level
    work.mkdir(parents=True, exist_ok=True)
    longest = max(len(chain["order"]) for chain in chains.values())
    cycles = longest + WALK_BLOCK + args.vcd_cycles
    window_start = longest + WALK_BLOCK
    scan_width = len(top.bits("scan_in"))

    stimulus = work / "stimulus.mem"
    rows = [[0] * scan_width for _ in range(cycles + 1)]
    for chain in chains.values():
        for cycle, bit in enumerate(pattern(chain["index"], cycles + 1)):
            rows[cycle][scan_width - 1 - chain["index"]] = bit
    stimulus.write_text("".join("".join(map(str, row)) + "\n" for row in rows))

    samples = work / "samples.txt"
    vcd = args.out / f"{level}_shift.vcd"
    for stale in (samples, vcd):
        stale.unlink(missing_ok=True)
    bench = work / "scan_shift_tb.v"
    bench.write_text(testbench(top, chains, cycles, window_start, args.vcd_cycles, stimulus.resolve(),
                               samples.resolve(), vcd.resolve(), tiles))
    used = instantiated | ({cell_type for cell_type, _, _ in tile_modules["hsr_tile"].cells} if tiles else set())
    used_macros = {cell_type for cell_type in used if cell_type in macros}
    used = used - used_macros
    aliases = work / "cell_aliases.v"
    aliases.write_text(alias_models(used, cell_pins))

    sources = [str(bench), str(aliases), str(OWN_CELLS / "scan_flop_model.v"), str(OWN_CELLS / "clock_gate_model.v")]
    sources += [str(path) for path in cell_files]
    if "fakeram7_256x34" in used_macros:
        sources.append(str(ram_file))
    renamed = 0
    if tiles:
        tile_source, count = simulation_netlist(args.tile_netlist, tile_modules["hsr_tile"], work)
        sources.append(str(tile_source))
        renamed += count
    level_source, count = simulation_netlist(args.netlist, top, work)
    sources.append(str(level_source))
    renamed += count
    if renamed:
        print(f"SCAN SIM {renamed} instances share a net's name and are renamed in the simulated copy")
    compiled = work / "scan_shift.vvp"
    log = work / "simulation.log"
    with open(log, "w") as handle:
        step = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(compiled)] + sources,
                              stdout=handle, stderr=subprocess.STDOUT)
        if step.returncode:
            raise NetlistError(f"iverilog failed, see {log}")
        compiled_at = time.time()
        step = subprocess.run(["vvp", "-n", str(compiled)], stdout=handle, stderr=subprocess.STDOUT)
        if step.returncode:
            raise NetlistError(f"vvp failed, see {log}")
    simulated_at = time.time()

    results = check_samples(samples, chains, cycles, scan_width)
    for chain in sorted(chains.values(), key=lambda chain: chain["index"]):
        result = results[chain["index"]]
        length = len(chain["order"])
        measured = result["measured"]
        shown = f"length {measured[0]} inversion {measured[1]}" if measured else "no fit"
        verdict = "ok"
        if result["unknown"]:
            verdict = f"X at scan_out after flush, first after edge {result['unknown'][0]}"
        elif result["wrong"]:
            verdict = f"{len(result['wrong'])} wrong bits, first after edge {result['wrong'][0]}"
        elif measured != (length, chain["inversion"]):
            verdict = f"simulated {shown} against traced length {length}"
        print(f"SCAN SIM chain {chain['index']:2d}: {result['flushed']} bits checked, simulated {shown}, {verdict}")
        if verdict != "ok":
            problems.append(f"chain {chain['index']}: {verdict}")

    size = vcd.stat().st_size / 1e6 if vcd.exists() else 0
    if not vcd.exists():
        problems.append(f"no activity dump at {vcd}")
    print(f"SCAN SIM {cycles} shift cycles, trace and compile {compiled_at - started:.0f} s, "
          f"simulation {simulated_at - compiled_at:.0f} s")
    print(f"SCAN SIM activity of {args.vcd_cycles} shift cycles from cycle {window_start} in {vcd} ({size:.0f} MB)")
    for problem in problems:
        print(f"SCAN SIM problem: {problem}")
    print(f"SCAN SIM {'FAIL' if problems else 'PASS'} ({time.time() - started:.0f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"SCAN SIM FAIL: {error}")
        sys.exit(1)
