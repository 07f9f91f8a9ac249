#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift_sim as shift

ROOT = shift.ROOT
SHIFT_PERIOD = shift.SHIFT_PERIOD
COPY_STEP = shift.COPY_STEP
SAMPLE_AFTER = shift.SAMPLE_AFTER
COPIES = 4
LATE_COPY = f"scan_clk{COPIES - 1}"

# Capture inputs, held from time 0 to the end of every run. The resets stay released and every
# handshake input is active, so that the input and register stages capture real transfers.
CAPTURE_INPUTS = {
    "clk": 0,
    "reg_clk": 0,
    "rst_n": 1,
    "reg_rst_n": 1,
    "prim_valid": 1,
    "prim_data": 0x3A5F_0C96_E1D2_4B78_9A3C_5E7F_1204_8D6B_C3E9_57A1_F08B_2D64_9E7C_13A5_B86F_0D42_71CE_A953_2F8B_64D0_E137_5AC9,
    "disp_ready": 1,
    "depth_ready": 1,
    "reg_req": 1,
    "reg_write": 1,
    "reg_addr": 0x02,
    "reg_wdata": 0x0000_0005,
    "test_mode": 1,
}


# CHAIN STRUCTURE
def trace_level(top_netlist, tile_netlist, top_description, tile_description):
    modules = shift.read_netlist(top_netlist)
    instantiated = {cell_type for module in modules.values() for cell_type, _, _ in module.cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise shift.NetlistError(f"{top_netlist}: top module not unique among {sorted(modules)}")
    top = modules[tops[0]]
    if "hsr_tile" not in instantiated:
        raise shift.NetlistError(f"{top_netlist} instantiates no hsr_tile")

    cell_files = shift.kit_model_files()
    ram_file = shift.OWN_CELLS / "fakeram7_256x34.v"
    cell_pins = shift.read_cell_pins(cell_files + [ram_file])
    tile_modules = shift.read_netlist(tile_netlist)
    if "hsr_tile" not in tile_modules:
        raise shift.NetlistError(f"{tile_netlist} has no module hsr_tile")
    tile = tile_modules["hsr_tile"]
    macros = {"fakeram7_256x34": cell_pins["fakeram7_256x34"][1], "hsr_tile": tile.directions}

    problems = []
    tile_design = shift.Design(tile, cell_pins, {})
    tile_chains, tile_problems = tile_design.trace({})
    problems += [f"hsr_tile: {problem}" for problem in tile_problems]
    tile_problems = []
    shift.compare(tile_chains, shift.read_description(tile_description), tile_problems)
    problems += [f"hsr_tile description: {problem}" for problem in tile_problems]

    design = shift.Design(top, cell_pins, macros)
    chains, top_problems = design.trace(tile_chains)
    problems += top_problems
    described = shift.read_description(top_description)
    shift.compare(chains, described, problems)
    for chain in chains.values():
        entry = described["entries"].get(chain["index"], {})
        chain["domain"] = entry.get("domain")
    return {"top": top, "tile": tile, "design": design, "tile_design": tile_design, "chains": chains,
            "cell_files": cell_files, "cell_pins": cell_pins, "ram_file": ram_file,
            "tiles": [name for cell_type, name, _ in top.cells if cell_type == "hsr_tile"]}, problems


# CAPTURE CONES
class Cones:
    """Sources of each flop's capture: its D input and the enables of the clock gates ahead of it."""

    def __init__(self, level):
        self.design = level["design"]
        self.tile_design = level["tile_design"]
        self.tile_memo = {}
        self.tile_clock_memo = {}
        self.top_memo = {}
        self.top_clock_memo = {}
        self.flop_tags = {}
        self.tile_copy = {}
        for chain in level["chains"].values():
            for flop in chain["order"]:
                owner = flop.split("/", 1)[0]
                if owner in level["tiles"]:
                    self.flop_tags[flop] = ("tile", owner)
                    self.tile_copy[owner] = chain["clock"]
                else:
                    self.flop_tags[flop] = ("core", chain["domain"], chain["clock"])

    # tile side: own flops and tile input pins
    def tile_net(self, net):
        if net in self.tile_memo:
            return self.tile_memo[net]
        self.tile_memo[net] = (frozenset({"loop"}), frozenset())
        design = self.tile_design
        flags, inputs = set(), set()
        if net.startswith("1'b"):
            flags.add("constant" if net[3] in "01" else "undriven")
        elif net in design.inputs:
            inputs.add(net)
        elif net not in design.drivers:
            flags.add("undriven")
        else:
            name, _ = design.drivers[net]
            kind = design.kind(name)
            if kind == "flop":
                flags.add("flop")
            elif kind in ("macro", "clock_gate", "other_flop"):
                flags.add(kind)
            else:
                for pin_net in self.input_nets(design, name):
                    more_flags, more_inputs = self.tile_net(pin_net)
                    flags |= more_flags
                    inputs |= more_inputs
        self.tile_memo[net] = (frozenset(flags), frozenset(inputs))
        return self.tile_memo[net]

    def tile_clock(self, net):
        if net in self.tile_clock_memo:
            return self.tile_clock_memo[net]
        self.tile_clock_memo[net] = (frozenset({"loop"}), frozenset(), False)
        design = self.tile_design
        flags, inputs, reaches_pin = set(), set(), False
        if net in design.inputs:
            reaches_pin = True
        elif net in design.drivers:
            name, _ = design.drivers[net]
            cell_type, pins = design.cells[name]
            kind = design.kind(name)
            if kind == "clock_gate":
                more_flags, more_inputs = self.tile_net(pins["ENA"])
                flags |= more_flags
                inputs |= more_inputs
                more_flags, more_inputs, reaches_pin = self.tile_clock(pins["CLK"])
                flags |= more_flags
                inputs |= more_inputs
            elif kind in ("flop", "other_flop", "macro"):
                flags.add("clock from " + kind)
            else:
                for pin_net in self.input_nets(design, name):
                    more_flags, more_inputs, more_pin = self.tile_clock(pin_net)
                    flags |= more_flags
                    inputs |= more_inputs
                    reaches_pin |= more_pin
        else:
            flags.add("undriven clock")
        self.tile_clock_memo[net] = (frozenset(flags), frozenset(inputs), reaches_pin)
        return self.tile_clock_memo[net]

    # top side: tags of every source
    def top_net(self, net):
        if net in self.top_memo:
            return self.top_memo[net]
        self.top_memo[net] = frozenset({"loop"})
        design = self.design
        tags = set()
        if net.startswith("1'b"):
            if net[3] not in "01":
                tags.add("undriven")
        elif net in design.inputs:
            tags.add("port:" + net.split("[")[0])
        elif net not in design.drivers:
            tags.add("undriven")
        else:
            name, pin = design.drivers[net]
            kind = design.kind(name)
            if kind == "flop":
                _, domain, clock = self.flop_tags.get(name, ("core", None, None))
                tags |= {"core", f"domain:{domain}", f"copy:{clock}"}
            elif kind == "macro" and design.cells[name][0] == "hsr_tile":
                tags |= self.tile_output(name, pin)
            elif kind == "macro":
                tags.add("ram")
            elif kind in ("clock_gate", "other_flop"):
                tags.add(kind)
            else:
                for pin_net in self.input_nets(design, name):
                    tags |= self.top_net(pin_net)
        self.top_memo[net] = frozenset(tags)
        return self.top_memo[net]

    def top_clock(self, net):
        if net in self.top_clock_memo:
            return self.top_clock_memo[net]
        self.top_clock_memo[net] = frozenset({"loop"})
        design = self.design
        tags = set()
        if net in design.drivers:
            name, _ = design.drivers[net]
            cell_type, pins = design.cells[name]
            kind = design.kind(name)
            if kind == "clock_gate":
                tags |= self.top_net(pins["ENA"]) | self.top_clock(pins["CLK"])
            elif kind in ("flop", "other_flop", "macro"):
                tags.add("clock from " + kind)
            else:
                for pin_net in self.input_nets(design, name):
                    tags |= self.top_clock(pin_net)
        elif net not in design.inputs:
            tags.add("undriven clock")
        self.top_clock_memo[net] = frozenset(tags)
        return self.top_clock_memo[net]

    def tile_output(self, tile, pin):
        flags, inputs = self.tile_net(pin)
        return self.in_top(tile, flags, inputs)

    def in_top(self, tile, flags, inputs):
        tags = set()
        for flag in flags:
            if flag == "flop":
                tags |= {tile, "domain:clk", f"copy:{self.tile_copy.get(tile)}"}
            elif flag != "constant":
                tags.add(f"tile {flag}")
        pins = self.design.cells[tile][1]
        for bit in inputs:
            if bit.startswith("scan_in") or bit == "scan_en":
                tags.add("port:scan_en" if bit == "scan_en" else "scan path")
                continue
            tags |= self.top_net(pins[bit])
        return tags

    @staticmethod
    def input_nets(design, name):
        cell_type, pins = design.cells[name]
        directions = design.directions(cell_type)
        return [net for pin, net in pins.items() if directions.get(re.sub(r"\[\d+\]$", "", pin)) == "input"]

    def capture_tags(self, flop):
        owner = flop.split("/", 1)[0]
        if self.flop_tags[flop][0] == "tile":
            inner = flop.split("/", 1)[1]
            pins = self.tile_design.cells[inner][1]
            flags, inputs = self.tile_net(pins["D"])
            clock_flags, clock_inputs, reaches_pin = self.tile_clock(pins["CLK"])
            tags = self.in_top(owner, flags | clock_flags, inputs | clock_inputs)
            if reaches_pin:
                tags |= self.top_clock(self.design.cells[owner][1]["clk"])
            return tags
        pins = self.design.cells[flop][1]
        return set(self.top_net(pins["D"]) | self.top_clock(pins["CLK"]))


# PATTERN AND STATES
# Runs of equal bits at scan_in keep the event count of the load down, which sets the run time.
# Each flop passes its scan input inverted, so a run still loads alternating values down the chain.
def scan_bits(chains, cycles, seed, run_length):
    bits = {}
    for chain in chains.values():
        generator = random.Random(seed * 1000 + chain["index"])
        bit = generator.getrandbits(1)
        sent = []
        for _ in range(cycles):
            if generator.random() < 1 / run_length:
                bit ^= 1
            sent.append(bit)
        bits[chain["index"]] = sent
    return bits


def loaded_state(chain, bits, cycles):
    # The bit that enters before shift edge n sits in flop m after the last edge when n = cycles - m + 1.
    sent = bits[chain["index"]]
    return [sent[cycles - position] ^ parity for position, parity in enumerate(chain["parities"], start=1)]


# TESTBENCH
def flop_path(flop, tiles, renamed):
    owner, _, inner = flop.partition("/")
    if owner in tiles:
        return f"dut.\\{owner} .\\{renamed.get(inner, inner)} .model.QN"
    return f"dut.\\{renamed.get(flop, flop)} .model.QN"


def literal(port, value, top):
    if port in top.ranges:
        msb, lsb = top.ranges[port]
        return f"{abs(msb - lsb) + 1}'h{value:x}"
    return str(value)


def testbench(level, chains, cycles, loads, paths, files, schedule):
    top = level["top"]
    scan_width = len(top.bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_capture_tb;", ""]
    for port in top.ports:
        width = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] " if port in top.ranges else ""
        kind = "reg" if top.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines += [f"  reg [{scan_width - 1}:0] stimulus [0:{cycles}];", "  integer samples;", "  integer states;",
              "  integer fall;", ""]
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in top.ports))
    lines += ["  );", ""]

    # stated inputs
    lines += ["  initial begin", f'    $readmemb("{files["stimulus"]}", stimulus);',
              '    if (!$value$plusargs("scan_en_fall=%d", fall))', '      fall = 0;',
              f'    samples = $fopen("{files["samples"]}", "w");', f'    states = $fopen("{files["states"]}", "w");']
    for port in top.ports:
        if top.directions[port] != "input" or port in ("scan_in", "scan_en") or port.startswith("scan_clk"):
            continue
        if port not in CAPTURE_INPUTS:
            raise shift.NetlistError(f"no capture value stated for input {port}")
        lines.append(f"    {port} = {literal(port, CAPTURE_INPUTS[port], top)};")
    lines += [f"    scan_clk{copy} = 0;" for copy in range(COPIES)]
    lines += ['    scan_en = !$test$plusargs("reference");', "    scan_in = stimulus[0];", "  end", ""]

    # flop states by chain
    lines += ["  task snapshot(input [63:0] label);", "    begin"]
    for chain in chains:
        lines.append(f'      $fwrite(states, "%0s {chain["index"]} ", label);')
        order = chain["order"]
        for start in range(0, len(order), 64):
            group = [paths[flop] for flop in order[start:start + 64]]
            lines.append(f'      $fwrite(states, "{"%b" * len(group)}", {", ".join(group)});')
        lines.append('      $fwrite(states, "\\n");')
    lines += ["    end", "  endtask", ""]

    # reference: loaded state deposited, one aligned capture edge
    capture = schedule["capture"]
    lines += ["  initial begin", '    if ($test$plusargs("reference")) begin', "      #1;"]
    for chain in chains:
        for flop, value in zip(chain["order"], loads[chain["index"]]):
            lines.append(f"      {paths[flop]} = 1'b{value};")
    lines += ["      #1;", '      snapshot("loaded");', "      #3;"]
    lines += [f"      scan_clk{copy} = 1;" for copy in range(COPIES)]
    lines += [f"      #{SHIFT_PERIOD / 2};"] + [f"      scan_clk{copy} = 0;" for copy in range(COPIES)]
    lines += ["      #1;", '      snapshot("captured");', "      $fclose(states);", "      $fclose(samples);",
              "      $finish;", "    end", "  end", ""]

    # sequence: staggered load, stop, aligned capture, staggered unload
    for copy in range(COPIES):
        clock = f"scan_clk{copy}"
        first = schedule["first_edge"][copy]
        unload = schedule["unload_edge"][copy]
        lines += ["  initial begin", '    if (!$test$plusargs("reference")) begin', f"      #{first};",
                  f"      repeat ({cycles}) begin", f"        {clock} = 1;", f"        #{SHIFT_PERIOD / 2};",
                  f"        {clock} = 0;", f"        #{SHIFT_PERIOD / 2};", "      end",
                  f"      #{capture - first - cycles * SHIFT_PERIOD};", f"      {clock} = 1;",
                  f"      #{SHIFT_PERIOD / 2};", f"      {clock} = 0;",
                  f"      #{unload - capture - SHIFT_PERIOD / 2};",
                  f"      repeat ({cycles}) begin", f"        {clock} = 1;", f"        #{SHIFT_PERIOD / 2};",
                  f"        {clock} = 0;", f"        #{SHIFT_PERIOD / 2};", "      end", "    end", "  end", ""]
        members = sorted(chain["index"] for chain in chains if chain["clock"] == clock)
        counter = f"edges_{copy}"
        lines += [f"  integer {counter} = 0;", f"  always @(posedge {clock}) begin", f"    #{SAMPLE_AFTER};",
                  f"    {counter} = {counter} + 1;"]
        lines += [f"    scan_in[{index}] = {counter} < {cycles} ? stimulus[{counter}][{index}] : 1'b0;"
                  for index in members]
        lines += [f'    if (!$test$plusargs("reference") && {counter} > {cycles + 1})',
                  f'      $fwrite(samples, "{copy} %0d %b\\n", {counter} - {cycles + 1}, scan_out);', "  end", ""]

    # scan_en, states around the capture edge and the first unload sample
    lines += ["  initial begin", '    if (!$test$plusargs("reference")) begin',
              "      #(fall * 0.001);", "      scan_en = 0;",
              f"      #({capture - 0.5} - fall * 0.001);", '      snapshot("loaded");', "      #1;",
              '      snapshot("captured");', f"      #{schedule['rise'] - capture - 0.5};", "      scan_en = 1;",
              f"      #{schedule['unload_edge'][0] - schedule['rise'] - SAMPLE_AFTER};",
              '      $fwrite(samples, "pre 0 %b\\n", scan_out);',
              f"      #{schedule['end'] - schedule['unload_edge'][0] + SAMPLE_AFTER};",
              "      $fclose(states);", "      $fclose(samples);", "      $finish;", "    end", "  end", "",
              "endmodule", ""]
    return "\n".join(lines)


def make_schedule(cycles, early):
    first_edge = [SHIFT_PERIOD + copy * COPY_STEP for copy in range(COPIES)]
    last_edge = [edge + (cycles - 1) * SHIFT_PERIOD for edge in first_edge]
    capture = (cycles + 2) * SHIFT_PERIOD
    rise = capture + SHIFT_PERIOD / 2
    unload_edge = [rise + SHIFT_PERIOD + copy * COPY_STEP for copy in range(COPIES)]
    schedule = {"first_edge": first_edge, "last_edge": last_edge, "capture": capture, "rise": rise,
                "unload_edge": unload_edge, "end": unload_edge[-1] + cycles * SHIFT_PERIOD}
    # The good sequence drops scan_en after copy 3's last edge, the faulty one between copy 2's and copy 3's.
    schedule["fall"] = {"good": last_edge[-1] + SAMPLE_AFTER, "faulty": last_edge[-1] - early}
    return schedule


def check_schedule(schedule):
    problems = []
    for sequence, fall in schedule["fall"].items():
        margin = schedule["capture"] - max(schedule["last_edge"][-1], fall)
        if sequence == "good" and fall <= schedule["last_edge"][-1]:
            problems.append(f"good sequence: scan_en falls at {fall} ns, not after {LATE_COPY}'s last edge")
        if margin < SHIFT_PERIOD:
            problems.append(f"{sequence} sequence: capture edge {margin} ns after the last change, under a period")
    unload_margin = schedule["unload_edge"][0] - max(schedule["rise"], schedule["capture"])
    if unload_margin < SHIFT_PERIOD:
        problems.append(f"first unload edge {unload_margin} ns after scan_en rises, under a period")
    return problems


# RESULTS
def read_states(path):
    states = {}
    for line in Path(path).read_text().splitlines():
        label, index, values = line.split()
        states[(label, int(index))] = values.lower()
    return states


def unloaded_state(path, chains, scan_width):
    seen = {}
    for line in Path(path).read_text().splitlines():
        copy, edge, values = line.split()
        seen[(int(copy) if copy != "pre" else "pre", int(edge))] = values.lower()
    unloaded = {}
    for chain in chains:
        copy = int(chain["clock"][-1])
        column = scan_width - 1 - chain["index"]
        length = len(chain["order"])
        values = []
        for position, parity in enumerate(chain["parities"], start=1):
            edges = length - position
            key = ("pre", 0) if edges == 0 else (copy, edges)
            if key not in seen:
                raise shift.NetlistError(f"{path}: no scan_out sample after {edges} unload edges of scan_clk{copy}")
            bit = seen[key][column]
            values.append(str(int(bit) ^ chain["inversion"] ^ parity) if bit in "01" else bit)
        unloaded[chain["index"]] = "".join(values)
    return unloaded


def group_of(flop, tiles):
    owner = flop.split("/", 1)[0]
    return f"tile {tiles.index(owner)}" if owner in tiles else "core"


def compare_run(name, chains, expected, states, unloaded, excluded, tiles, loads):
    groups = {}
    mismatches = []
    for chain in chains:
        index = chain["index"]
        loaded = states.get(("loaded", index))
        captured = states.get(("captured", index))
        for position, flop in enumerate(chain["order"]):
            group = groups.setdefault(group_of(flop, tiles), {"flops": 0, "compared": 0, "excluded": 0, "changed": 0,
                                                              "mismatches": 0, "load": 0, "capture": 0})
            group["flops"] += 1
            if loaded is None or loaded[position] != str(loads[index][position]):
                group["load"] += 1
            if flop in excluded:
                group["excluded"] += 1
                continue
            group["compared"] += 1
            want = expected[index][position]
            if want != str(loads[index][position]):
                group["changed"] += 1
            if captured is None or captured[position] != want:
                group["capture"] += 1
            got = unloaded[index][position]
            if got != want:
                group["mismatches"] += 1
                mismatches.append((name, index, position + 1, flop, want, got))
    return groups, mismatches


def summary_lines(name, groups):
    lines = [f"CAPTURE SIM {name}: group      flops  compared  changed  excluded  mismatches  (state wrong "
             "before capture, after capture)"]
    order = sorted(groups, key=lambda group: (group == "core", group))
    for group in order:
        counts = groups[group]
        lines.append(f"CAPTURE SIM {name}: {group:8s} {counts['flops']:7d} {counts['compared']:9d} "
                     f"{counts['changed']:8d} {counts['excluded']:9d} {counts['mismatches']:11d}  "
                     f"({counts['load']}, {counts['capture']})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Load, capture and unload every scan chain of the top with its "
                                                 "tiles, in the good and in a faulty shift-to-capture sequence.")
    parser.add_argument("netlist", type=Path, nargs="?", default=ROOT / "build" / "scan_sim" / "hsr_top.v")
    parser.add_argument("--tile-netlist", type=Path, default=ROOT / "build" / "scan_sim" / "hsr_tile.v")
    parser.add_argument("--description", type=Path, default=ROOT / "build" / "hsr_top" / "scan_chains.txt")
    parser.add_argument("--tile-description", type=Path, default=ROOT / "build" / "hsr_tile" / "scan_chains.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan_capture")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run-length", type=float, default=16, help="mean run of equal bits in each load pattern")
    parser.add_argument("--early", type=float, default=SAMPLE_AFTER,
                        help="ns by which scan_en falls ahead of scan_clk3's last shift edge in the faulty sequence")
    args = parser.parse_args()
    started = time.time()
    for path in (args.netlist, args.tile_netlist, args.description, args.tile_description):
        if not path.exists():
            raise shift.NetlistError(f"{path} not found")

    level, problems = trace_level(args.netlist, args.tile_netlist, args.description, args.tile_description)
    top, tiles = level["top"], level["tiles"]
    chains = sorted(level["chains"].values(), key=lambda chain: chain["index"])
    unclocked = [chain["index"] for chain in chains if chain["clock"] not in {f"scan_clk{c}" for c in range(COPIES)}]
    if unclocked:
        problems.append(f"chains {unclocked} are on no scan clock copy")
    print(f"CAPTURE SIM hsr_top: netlist {args.netlist}, tile netlist {args.tile_netlist}")
    print(f"CAPTURE SIM descriptions {args.description}, {args.tile_description}")
    if problems:
        for problem in problems:
            print(f"CAPTURE SIM problem: {problem}")
        print("CAPTURE SIM FAIL: the traced chains do not match the netlists or descriptions")
        return 1

    cycles = max(len(chain["order"]) for chain in chains)
    schedule = make_schedule(cycles, args.early)
    problems += check_schedule(schedule)
    print(f"CAPTURE SIM {len(chains)} chains, {sum(len(chain['order']) for chain in chains)} flops, "
          f"{cycles} load and {cycles} unload edges a copy")
    print(f"CAPTURE SIM last load edges at {', '.join(f'{edge:.4f}' for edge in schedule['last_edge'])} ns; "
          f"scan_en falls at {schedule['fall']['good']:.4f} ns (good) and {schedule['fall']['faulty']:.4f} ns "
          f"(faulty); capture edge at {schedule['capture']:.4f} ns; scan_en rises at {schedule['rise']:.4f} ns; "
          f"first unload edge at {schedule['unload_edge'][0]:.4f} ns")
    stated = ", ".join(f"{port}={literal(port, value, top)}" for port, value in CAPTURE_INPUTS.items())
    print(f"CAPTURE SIM inputs held through every run: {stated}")

    # capture cones
    sys.setrecursionlimit(100000)
    cones = Cones(level)
    tags = {flop: cones.capture_tags(flop) for chain in chains for flop in chain["order"]}
    ram_fed = {flop for flop, found in tags.items() if "ram" in found}
    crossing = {flop for chain in chains for flop in chain["order"]
                if any(tag.startswith("domain:") and tag != f"domain:{chain['domain']}" for tag in tags[flop])}
    port_fed = {flop for flop, found in tags.items() if any(tag.startswith("port:") for tag in found)}
    late_fed = {flop for flop, found in tags.items() if group_of(flop, tiles) == "core" and f"copy:{LATE_COPY}" in found}
    odd = {flop: sorted(tag for tag in found if tag in ("loop", "undriven", "clock_gate", "other_flop")
                        or tag.startswith(("tile ", "clock from", "undriven clock")))
           for flop, found in tags.items()}
    odd = {flop: found for flop, found in odd.items() if found}
    ports = sorted({tag[5:] for found in tags.values() for tag in found if tag.startswith("port:")})
    print(f"CAPTURE SIM cones: {len(ram_fed)} flops fed from the planes' outputs, {len(crossing)} from flops of "
          f"the other functional domain, {len(port_fed)} from ports ({', '.join(ports)}), "
          f"{len(late_fed)} core flops from {LATE_COPY} flops")
    if odd:
        problems.append(f"{len(odd)} flops have a capture cone with a loop, an undriven net or an unmodelled source")
    for flop, found in list(odd.items())[:10]:
        problems.append(f"{flop}: capture cone holds {', '.join(found)}")

    # files
    work = args.out / "hsr_top"
    work.mkdir(parents=True, exist_ok=True)
    scan_width = len(top.bits("scan_in"))
    bits = scan_bits(level["chains"], cycles, args.seed, args.run_length)
    rows = [[0] * scan_width for _ in range(cycles + 1)]
    for chain in chains:
        for cycle, bit in enumerate(bits[chain["index"]]):
            rows[cycle][scan_width - 1 - chain["index"]] = bit
    stimulus = work / "stimulus.mem"
    stimulus.write_text("".join("".join(map(str, row)) + "\n" for row in rows))
    loads = {chain["index"]: loaded_state(chain, bits, cycles) for chain in chains}

    renamed = {}
    for module in (level["top"], level["tile"]):
        for _, name, _ in module.cells:
            if name in module.nets:
                renamed[name] = f"{name}_cell"
    paths = {flop: flop_path(flop, tiles, renamed) for chain in chains for flop in chain["order"]}
    runs = ("reference", "good", "faulty")
    files = {"stimulus": stimulus.resolve()}
    bench = work / "scan_capture_tb.v"
    bench.write_text(testbench(level, chains, cycles, loads, paths,
                               {"stimulus": files["stimulus"], "samples": "samples.txt", "states": "states.txt"},
                               schedule))

    used = {cell_type for module in (level["top"], level["tile"]) for cell_type, _, _ in module.cells}
    used -= {"hsr_tile", "fakeram7_256x34"}
    aliases = work / "cell_aliases.v"
    aliases.write_text(shift.alias_models(used, level["cell_pins"]))
    sources = [str(bench), str(aliases), str(shift.OWN_CELLS / "scan_flop_model.v"),
               str(shift.OWN_CELLS / "clock_gate_model.v"), str(level["ram_file"])]
    sources += [str(path) for path in level["cell_files"]]
    tile_source, _ = shift.simulation_netlist(args.tile_netlist, level["tile"], work)
    top_source, _ = shift.simulation_netlist(args.netlist, top, work)
    sources += [str(tile_source), str(top_source)]

    # compile once, run the three sequences side by side
    compiled = work / "scan_capture.vvp"
    with open(work / "compile.log", "w") as handle:
        step = subprocess.run(["iverilog", "-g2012", "-s", "scan_capture_tb", "-o", str(compiled)] + sources,
                              stdout=handle, stderr=subprocess.STDOUT)
    if step.returncode:
        raise shift.NetlistError(f"iverilog failed, see {work / 'compile.log'}")
    compiled_at = time.time()
    processes = {}
    for run in runs:
        folder = work / run
        folder.mkdir(exist_ok=True)
        for stale in ("samples.txt", "states.txt"):
            (folder / stale).unlink(missing_ok=True)
        plusargs = ["+reference"] if run == "reference" else [f"+scan_en_fall={round(schedule['fall'][run] * 1000)}"]
        handle = open(folder / "simulation.log", "w")
        processes[run] = (subprocess.Popen(["vvp", "-n", str(compiled.resolve())] + plusargs, cwd=folder,
                                           stdout=handle, stderr=subprocess.STDOUT), handle)
    for run, (process, handle) in processes.items():
        if process.wait():
            raise shift.NetlistError(f"vvp failed in the {run} run, see {work / run / 'simulation.log'}")
        handle.close()
    simulated_at = time.time()

    # expected values from the reference
    reference = read_states(work / "reference" / "states.txt")
    expected = {}
    excluded = {}
    deposit_errors = 0
    for chain in chains:
        index = chain["index"]
        loaded = reference.get(("loaded", index))
        captured = reference.get(("captured", index))
        if loaded is None or captured is None or len(captured) != len(chain["order"]):
            raise shift.NetlistError(f"reference run gave no state of chain {index}")
        deposit_errors += sum(1 for got, want in zip(loaded, loads[index]) if got != str(want))
        expected[index] = captured
        for position, flop in enumerate(chain["order"]):
            if captured[position] not in "01":
                excluded[flop] = "plane output" if flop in ram_fed else "unknown without a plane in its cone"
    if deposit_errors:
        problems.append(f"reference run: {deposit_errors} flops do not hold the deposited state")
    unexplained = [flop for flop, reason in excluded.items() if reason != "plane output"]
    if unexplained:
        problems.append(f"{len(unexplained)} flops capture an unknown value with no plane output in their cone, "
                        f"first {unexplained[0]}")

    # compare both sequences
    results = {}
    all_mismatches = []
    for run in ("good", "faulty"):
        states = read_states(work / run / "states.txt")
        unloaded = unloaded_state(work / run / "samples.txt", chains, scan_width)
        groups, mismatches = compare_run(run, chains, expected, states, unloaded, excluded, tiles, loads)
        results[run] = (groups, mismatches)
        all_mismatches += mismatches

    report = []
    report += summary_lines("good", results["good"][0]) + summary_lines("faulty", results["faulty"][0])
    good_groups, _ = results["good"]
    for group, counts in good_groups.items():
        if counts["mismatches"] or counts["load"] or counts["capture"]:
            problems.append(f"good sequence: {group} has {counts['mismatches']} mismatches, state before capture "
                            f"wrong in {counts['load']} flops, after capture in {counts['capture']}")
        if not counts["compared"]:
            problems.append(f"good sequence: no flop of {group} compared")
    late_tiles = {f"tile {tiles.index(tile)}" for tile in tiles if cones.tile_copy.get(tile) == LATE_COPY}
    if len(late_tiles) != 2:
        problems.append(f"tiles on {LATE_COPY}: {sorted(late_tiles)}, expected two")
    faulty_groups, faulty_mismatches = results["faulty"]
    for group, counts in faulty_groups.items():
        if group in late_tiles and not counts["mismatches"]:
            problems.append(f"faulty sequence: {group} on {LATE_COPY} shows no mismatch")
    stray = [entry for entry in faulty_mismatches
             if group_of(entry[3], tiles) not in late_tiles and entry[3] not in late_fed]
    core_late = [entry for entry in faulty_mismatches if group_of(entry[3], tiles) == "core" and entry[3] in late_fed]
    if stray:
        problems.append(f"faulty sequence: {len(stray)} mismatches outside the {LATE_COPY} tiles and the core flops "
                        f"they feed, first {stray[0][3]}")
    report.append(f"CAPTURE SIM faulty: {len(core_late)} mismatches on the {len(late_fed)} core flops fed from "
                  f"{LATE_COPY} flops, {len(stray)} elsewhere outside {' and '.join(sorted(late_tiles))}")

    # excluded and mismatched flops
    with open(args.out / "excluded.txt", "w") as handle:
        handle.write(f"# {len(excluded)} flops not compared: their captured value is unknown in the reference run\n")
        for flop, reason in sorted(excluded.items()):
            handle.write(f"{flop} {reason}\n")
    with open(args.out / "mismatches.txt", "w") as handle:
        for run, index, position, flop, want, got in all_mismatches:
            handle.write(f"{run} chain {index} flop {position} {flop} expected {want} unloaded {got}\n")
    reasons = {}
    for reason in excluded.values():
        reasons[reason] = reasons.get(reason, 0) + 1
    counted = ", ".join(f"{count} {reason}" for reason, count in reasons.items()) or "none"
    print(f"CAPTURE SIM excluded {len(excluded)} flops ({counted}), listed in {args.out / 'excluded.txt'}")
    registers = {}
    for flop, reason in excluded.items():
        register = (re.sub(r"(\[\d+\])?\$\w+$", "", flop), reason)
        registers[register] = registers.get(register, 0) + 1
    for (register, reason), count in sorted(registers.items()):
        print(f"CAPTURE SIM excluded: {register}, {count} flops, {reason}")
    print(f"CAPTURE SIM compared although a plane output is in the cone: {len(ram_fed - set(excluded))} flops")
    print(f"CAPTURE SIM compared and counted: {len(crossing - set(excluded))} flops fed across the functional domains "
          f"and {len(port_fed - set(excluded))} fed from the held ports")
    for line in report:
        print(line)
    print(f"CAPTURE SIM trace and compile {compiled_at - started:.0f} s, simulation {simulated_at - compiled_at:.0f} s")
    for problem in problems:
        print(f"CAPTURE SIM problem: {problem}")
    (args.out / "summary.txt").write_text("\n".join(report + [f"problem: {problem}" for problem in problems]) + "\n")
    print(f"CAPTURE SIM {'FAIL' if problems else 'PASS'} ({time.time() - started:.0f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except shift.NetlistError as error:
        print(f"CAPTURE SIM FAIL: {error}")
        sys.exit(1)
