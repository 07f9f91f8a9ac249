#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SRAM_MODEL = "tb/fakeram7_256x34_model.v"
MIN_CONTROL_SAMPLES = 300
RUN_TIMEOUT_S = 600

LEVELS = {
    "hsr_tile": {"design": "designs/hsr_tile.json", "bench": "tb/hsr_tile_reset_tb.sv",
                 "top": "hsr_tile_reset_tb", "transfers": 2},
    "hsr_top": {"design": "designs/hsr_top.json", "bench": "tb/hsr_reset_tb.sv",
                "top": "hsr_reset_tb", "transfers": 3},
}

# COMPILER MESSAGES
# Each accepted message is harmless for a four-state reset check:
# the kit's cell models carry timing arcs that Icarus skips, a constant select
# only widens a process's sensitivity, unique is a synthesis hint, and $error
# inside always_ff is an assertion that still runs in simulation.
ACCEPTED_COMPILE = [
    re.compile(r".*asap7sc7p5t_SEQ_RVT_TT_220101\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
    re.compile(r"^\S+:\d+: sorry: constant selects in always_\* processes are not fully supported .*"),
    re.compile(r"^\S+:\d+: vvp\.tgt sorry: Case unique/unique0 qualities are ignored\.$"),
    re.compile(r"^\S+:\d+: warning: System task \(\$error\) cannot be synthesized in an always_ff process\.$"),
]

# SIMULATION MESSAGES
PORT = re.compile(r"^PORT (\w+) (control|data (\w+))$")
CHECKING = re.compile(r"^CHECKING (?:\w+ )?time=(\d+)(?: cycle=\d+)?$")
RESET = re.compile(r"^RESET (\w+) (low_edges|high_edges|clk_edges)=(\d+) minimum=(\d+)$")
UNKNOWN = re.compile(r"^UNKNOWN cycle=(\d+) port=(\w+) value=([01xzXZ]+)$")
WRONG = re.compile(r"^WRONG cycle=(\d+) (.*)$")
TRANSFER = re.compile(r"^TRANSFER (.*)$")
SAMPLES = re.compile(r"^SAMPLES (\w+) (\d+) unknown (\d+)$")
DONE = re.compile(r"^DONE level=(\w+) cycles=(\d+) wrong=(\d+)$")
RTL_MESSAGE = re.compile(r"^(ERROR|WARNING): (\S+:\d+): ?(.*)$")
RTL_TIME = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$")


def output_ports(path, module):
    text = re.sub(r"//.*", "", path.read_text())
    header = re.search(r"\bmodule\s+" + module + r"\b(.*?)\);", text, re.S)
    if not header:
        return None
    ports = set()
    for declaration in re.findall(r"\boutput\b([^,)]*)", header.group(1)):
        names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", declaration))
        names = [name for name in names if name not in ("logic", "wire", "reg", "signed")]
        if names:
            ports.add(names[-1])
    return ports


def compile_level(name, level, design_file, rtl_dir, flow_home, out_dir, problems):
    design = json.loads((ROOT / design_file).read_text())
    sources = []
    for file in design["files"]:
        path = Path(file)
        if path.parts[0] == "rtl":
            sources.append(rtl_dir / Path(*path.parts[1:]))
        else:
            sources.append(ROOT / path)
    if "fakeram7_256x34" in design.get("macros", []):
        sources.insert(0, ROOT / SRAM_MODEL)
    sources.append(ROOT / level["bench"])
    cells = flow_home / CELL_MODELS

    for path in sources + [cells]:
        if not path.is_file():
            problems.append(f"{name}: missing file {path}")
    if problems:
        return None

    image = out_dir / f"{name}.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-o", str(image), "-s", level["top"], "-l", str(cells)]
    command += [str(path) for path in sources]
    (out_dir / f"{name}_compile.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        problems.append(f"{name}: iverilog did not run: {error}")
        return None
    output = result.stdout + result.stderr
    (out_dir / f"{name}_compile.log").write_text(output)

    for line in output.splitlines():
        if line.strip() and not any(pattern.match(line) for pattern in ACCEPTED_COMPILE):
            problems.append(f"{name}: compiler: {line}")
    if result.returncode != 0:
        problems.append(f"{name}: iverilog exit status {result.returncode}")
    if not image.is_file():
        problems.append(f"{name}: no simulation image written")
    return None if problems else image


def run_level(name, level, image, rtl_dir, out_dir, problems):
    started = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        problems.append(f"{name}: vvp did not finish: {error}")
        return None
    seconds = time.monotonic() - started
    output = result.stdout + result.stderr
    (out_dir / f"{name}_run.log").write_text(output)
    if result.returncode != 0:
        problems.append(f"{name}: vvp exit status {result.returncode}")

    ports = {}
    samples = {}
    check_times = []
    resets = []
    transfers = []
    rtl_messages = []
    done = None
    lines = output.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line.strip() or FINISH.match(line):
            continue
        if match := PORT.match(line):
            ports[match.group(1)] = match.group(3)
        elif match := CHECKING.match(line):
            check_times.append(int(match.group(1)))
        elif match := RESET.match(line):
            signal, kind, value, minimum = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            resets.append(f"{signal} {kind}={value}")
            if (kind == "clk_edges" and value < minimum) or (kind != "clk_edges" and value != minimum):
                problems.append(f"{name}: {signal} {kind}={value}, the specification's figure is {minimum}")
        elif match := UNKNOWN.match(line):
            problems.append(f"{name}: port {match.group(2)} unknown in cycle {match.group(1)}: {match.group(3)}")
        elif match := WRONG.match(line):
            problems.append(f"{name}: cycle {match.group(1)}: {match.group(2)}")
        elif match := TRANSFER.match(line):
            transfers.append(match.group(1))
        elif match := SAMPLES.match(line):
            samples[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := DONE.match(line):
            done = (match.group(1), int(match.group(2)), int(match.group(3)))
        elif match := RTL_MESSAGE.match(line):
            timing = RTL_TIME.match(lines[index]) if index < len(lines) else None
            if not timing:
                problems.append(f"{name}: unparsed simulator message: {line}")
                continue
            index += 1
            rtl_messages.append((int(timing.group(1)), match.group(1), match.group(2), match.group(3)))
        else:
            problems.append(f"{name}: unparsed line: {line}")

    if done is None:
        problems.append(f"{name}: the bench did not finish")
        return None
    if done[0] != name:
        problems.append(f"{name}: the bench reports level {done[0]}")
    if not check_times:
        problems.append(f"{name}: the bench never started checking")
        return None
    if not resets:
        problems.append(f"{name}: no reset was reported")
    if len(transfers) < level["transfers"]:
        problems.append(f"{name}: {len(transfers)} transfers reported, {level['transfers']} expected")

    # Messages from the RTL before the first domain is in reset come from the
    # unknown power-up state and are expected.
    check_start = min(check_times)
    early = 0
    for when, kind, where, text in rtl_messages:
        if when < check_start:
            early += 1
        else:
            problems.append(f"{name}: {kind} at {where} at {when} ps: {text}".rstrip(": "))

    # every output port of the level is checked
    expected = output_ports(rtl_dir / f"{name}.sv", name)
    if not expected:
        problems.append(f"{name}: no output ports found in {rtl_dir / (name + '.sv')}")
        return None
    if set(ports) != expected:
        problems.append(f"{name}: bench checks {sorted(ports)}, the RTL has outputs {sorted(expected)}")
    for port, qualifier in ports.items():
        if qualifier is not None and ports.get(qualifier, "missing") is not None:
            problems.append(f"{name}: {port} is qualified by {qualifier}, which is not a checked control port")
        count, unknown = samples.get(port, (0, 0))
        if port not in samples:
            problems.append(f"{name}: no samples reported for {port}")
        elif qualifier is None and count < MIN_CONTROL_SAMPLES:
            problems.append(f"{name}: {port} sampled {count} times, at least {MIN_CONTROL_SAMPLES} expected")
        elif qualifier is not None and count == 0:
            problems.append(f"{name}: {port} was never sampled while {qualifier} was high")
        if unknown:
            problems.append(f"{name}: {port} unknown in {unknown} of {count} samples")

    return {"cycles": done[1], "seconds": seconds, "ports": ports, "samples": samples,
            "resets": resets, "transfers": transfers, "early": early}


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of hsr_tile and hsr_top in Icarus.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, rtl/ by default")
    parser.add_argument("--out", default="build/reset_sim", help="output folder")
    parser.add_argument("--level", choices=sorted(LEVELS), action="append", help="level to run, both by default")
    parser.add_argument("--design", action="append", default=[], metavar="LEVEL=FILE",
                        help="design file of a level in place of its own, for example after an ECO")
    parser.add_argument("--flow-home", default=os.environ.get("ORFS_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    designs = dict(item.split("=", 1) for item in arguments.design if "=" in item)
    if len(designs) != len(arguments.design) or not set(designs) <= set(LEVELS):
        parser.error(f"--design takes LEVEL=FILE with LEVEL one of {', '.join(sorted(LEVELS))}")

    rtl_dir = (ROOT / arguments.rtl).resolve()
    out_dir = (ROOT / arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    flow_home = Path(arguments.flow_home)

    failed = False
    for name in arguments.level or list(LEVELS):
        level = LEVELS[name]
        problems = []
        image = compile_level(name, level, designs.get(name, level["design"]), rtl_dir, flow_home, out_dir, problems)
        summary = run_level(name, level, image, rtl_dir, out_dir, problems) if image else None

        if summary:
            print(f"{name}: {summary['cycles']} cycles in {summary['seconds']:.1f} s, "
                  f"resets {', '.join(summary['resets'])}")
            for port, qualifier in summary["ports"].items():
                count, unknown = summary["samples"].get(port, (0, 0))
                role = "control" if qualifier is None else f"data while {qualifier}"
                print(f"  {port:12} {role:22} {count:6} samples {unknown:4} unknown")
            for transfer in summary["transfers"]:
                print(f"  {transfer}")
            if summary["early"]:
                print(f"  {summary['early']} RTL messages before reset, from the unknown power-up state")
        for problem in problems:
            print(f"  FAIL {problem}")
        print(f"{name}: {'FAIL' if problems else 'PASS'}")
        failed = failed or bool(problems)

    print(f"reset-sim {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
