import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("hsr_tile", "hsr_top")
RAILS = ("VDD", "VSS")
# Nodes are binned in 1 um squares, wider than the 0.54 um pitch of one rail's M1 rows, so that
# every bin over placed cells holds a node. The tile's bins are then drawn 3 pixels wide.
PIXELS_PER_UM = {"hsr_tile": 3, "hsr_top": 1}
# The shift workload is drawn at 1.25 times its power, so each level's share grows by the same factor.
SHIFT_SCALE = 1.25
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# PALETTE
# Entries 0 to 239 are the drop from zero to the limit, the rest are fixed colours.
RAMP_STEPS = 240
OVER = 240
EMPTY = 241
PAPER = 242
INK = 243
RAMP_ANCHORS = [
    (0.00, (20, 30, 110)),
    (0.20, (20, 100, 230)),
    (0.40, (20, 200, 210)),
    (0.60, (90, 200, 70)),
    (0.80, (250, 220, 30)),
    (0.90, (250, 140, 20)),
    (1.00, (200, 20, 20)),
]
FIXED_COLOURS = {OVER: (240, 0, 240), EMPTY: (205, 205, 205), PAPER: (255, 255, 255), INK: (0, 0, 0)}

# FONT
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    ">": ["01000", "00100", "00010", "00001", "00010", "00100", "01000"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}
TEXT_SCALE = 2
CHAR_WIDTH = 6 * TEXT_SCALE
CHAR_HEIGHT = 7 * TEXT_SCALE


class InputError(Exception):
    pass


def read_voltages(path, rail):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    xs, ys, volts, names = [], [], [], []
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header != HEADER:
            raise InputError(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER) or row[1] != rail:
                raise InputError(f"{path}:{number}: not a {rail} node: {row}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed number: {row}") from None
            if not all(map(math.isfinite, (x, y, volt))):
                raise InputError(f"{path}:{number}: number out of range: {row}")
            xs.append(x)
            ys.append(y)
            volts.append(volt)
            names.append(row[0].replace("\\", ""))
    if not volts:
        raise InputError(f"{path} holds no nodes")
    return np.array(xs), np.array(ys), np.array(volts), names


def read_supply(path):
    """Returns the VDD supply of the solver's report in a log."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    supplies = set()
    net = None
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"Net\s*:\s*(\S+)", line)
        if match:
            net = match.group(1)
        match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V\s*$", line)
        if match and net == "VDD":
            try:
                supplies.add(float(match.group(1)))
            except ValueError:
                raise InputError(f"{path}: unparsed supply line: {line}") from None
    if len(supplies) != 1:
        raise InputError(f"{path}: expected one VDD supply voltage, found {sorted(supplies)}")
    supply = supplies.pop()
    if not supply > 0:
        raise InputError(f"{path}: VDD supply {supply} V")
    return supply


def read_limit(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        limit = tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{path}: no [limits] ir_drop_pct ({error})") from None
    if not isinstance(limit, (int, float)) or not limit > 0:
        raise InputError(f"{path}: ir_drop_pct {limit!r}")
    return float(limit)


def read_macro_size(path, macro):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    inside = False
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"] and len(words) >= 4:
            return float(words[1]), float(words[3])
    raise InputError(f"{path}: no SIZE of {macro}")


def read_def(path, masters):
    """Returns the die box and the boxes of the named masters' instances, in um."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    units = None
    die = None
    placed = []
    in_components = False
    statement = ""
    with open(path, errors="replace") as source:
        for line in source:
            words = line.split()
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[:1] == ["COMPONENTS"]:
                    if not masters:
                        break
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if match and match.group(2) in masters:
                where = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                if not where:
                    raise InputError(f"{path}: {match.group(1)} is not placed")
                placed.append((match.group(2), float(where.group(1)), float(where.group(2)), where.group(3)))
            statement = ""
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    die = [number / units for number in die]
    boxes = []
    for master, x, y, orient in placed:
        width, height = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    return die, boxes


# DRAWING
def palette():
    colours = []
    for step in range(RAMP_STEPS):
        fraction = step / (RAMP_STEPS - 1)
        for (low, low_rgb), (high, high_rgb) in zip(RAMP_ANCHORS, RAMP_ANCHORS[1:]):
            if fraction <= high:
                share = (fraction - low) / (high - low)
                colours.append(tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb)))
                break
    for index in range(RAMP_STEPS, 256):
        colours.append(FIXED_COLOURS.get(index, (255, 255, 255)))
    return bytes(value for colour in colours for value in colour)


def write_png(path, image):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        target.write(chunk(b"PLTE", palette()))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def draw_text(image, left, top, text):
    for position, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * TEXT_SCALE
                    x = left + position * CHAR_WIDTH + column * TEXT_SCALE
                    image[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = INK


def draw_box(image, left, top, right, bottom):
    image[top, left:right + 1] = INK
    image[bottom, left:right + 1] = INK
    image[top:bottom + 1, left] = INK
    image[top:bottom + 1, right] = INK


def drop_panel(xs, ys, drops, die, scale, limit):
    """Bins the nodes into 1 um squares, each showing the worst drop that falls in it."""
    x_min, y_min, x_max, y_max = die
    width = math.ceil(x_max - x_min)
    height = math.ceil(y_max - y_min)
    columns = np.clip((xs - x_min).astype(int), 0, width - 1)
    rows = np.clip((y_max - ys).astype(int), 0, height - 1)
    worst = np.full(width * height, -np.inf)
    np.maximum.at(worst, rows * width + columns, drops)
    worst = worst.reshape(height, width)
    panel = np.full((height, width), EMPTY, dtype=np.uint8)
    covered = np.isfinite(worst)
    steps = np.clip(worst[covered] / limit, 0.0, 1.0) * (RAMP_STEPS - 1)
    panel[covered] = np.round(steps).astype(np.uint8)
    panel[covered & (worst > limit)] = OVER
    return np.repeat(np.repeat(panel, scale, axis=0), scale, axis=1)


def render(case, outlines, scale):
    margin = 12
    gap = 24
    title = CHAR_HEIGHT + 8
    bar_width = 14
    label_width = 6 * CHAR_WIDTH
    panels = [rail["panel"] for rail in case["rails"]]
    height, width = panels[0].shape
    x_min, y_min, x_max, y_max = case["die"]
    canvas_width = margin + len(panels) * (width + 2 + gap) + bar_width + 6 + label_width + margin
    canvas_height = margin + title + height + 2 + margin
    image = np.full((canvas_height, canvas_width), PAPER, dtype=np.uint8)
    top = margin + title

    for index, rail in enumerate(case["rails"]):
        left = margin + index * (width + 2 + gap)
        image[top + 1:top + 1 + height, left + 1:left + 1 + width] = rail["panel"]
        draw_box(image, left, top, left + width + 1, top + height + 1)
        for box in outlines:
            box_left = left + 1 + round((box[0] - x_min) * scale)
            box_right = left + round((box[2] - x_min) * scale)
            box_top = top + 1 + round((y_max - box[3]) * scale)
            box_bottom = top + round((y_max - box[1]) * scale)
            draw_box(image, box_left, box_top, box_right, box_bottom)
        marker_x = left + 1 + min(int((rail["x"] - x_min) * scale), width - 1)
        marker_y = top + 1 + min(int((y_max - rail["y"]) * scale), height - 1)
        for offset in range(-7, 8):
            if abs(offset) > 2:
                image[marker_y:marker_y + 2, marker_x + offset] = INK
                image[marker_y + offset, marker_x:marker_x + 2] = INK
        draw_text(image, left, margin, f"{rail['name']} {rail['pct']:.3f}%")

    # Colour bar from zero to the limit, and a cap for drops above it
    bar_left = margin + len(panels) * (width + 2 + gap)
    cap = 12
    bar_top = top + cap + 4
    bar_height = height + 2 - cap - 4
    steps = np.linspace(RAMP_STEPS - 1, 0, bar_height).round().astype(np.uint8)
    image[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = steps[:, None]
    draw_box(image, bar_left, bar_top, bar_left + bar_width - 1, bar_top + bar_height - 1)
    image[top:top + cap, bar_left:bar_left + bar_width] = OVER
    draw_box(image, bar_left, top, bar_left + bar_width - 1, top + cap - 1)
    text_left = bar_left + bar_width + 6
    limit = case["limit"]
    draw_text(image, text_left, top - 1, ">")
    for fraction in (1.0, 0.5, 0.0):
        y = bar_top + round((1 - fraction) * (bar_height - 1)) - CHAR_HEIGHT // 2
        y = min(max(y, bar_top), bar_top + bar_height - CHAR_HEIGHT)
        draw_text(image, text_left, y, f"{fraction * limit:.3f}%")
    return image


# CASES
def build_case(level, workload, paths, die, scale):
    # The drop is taken against the supply of the run that wrote the voltages, 0.70 V in
    # sign-off and 0.63 V in the shift script, so the figures match each run's own report.
    supply = read_supply(paths["log"])
    limit = read_limit(level) * (SHIFT_SCALE if workload == "shift" else 1.0)
    rails = []
    for rail in RAILS:
        xs, ys, volts, names = read_voltages(paths[rail], rail)
        if volts.min() < -1e-6 or volts.max() > supply + 1e-6:
            raise InputError(f"{paths[rail]}: voltages {volts.min()} to {volts.max()} V outside 0 to {supply} V")
        x_min, y_min, x_max, y_max = die
        if xs.min() < x_min or xs.max() > x_max or ys.min() < y_min or ys.max() > y_max:
            raise InputError(f"{paths[rail]}: nodes outside the die {die} um")
        drops = 100.0 * ((supply - volts) if rail == "VDD" else volts) / supply
        worst = int(np.argmax(drops))
        rails.append({
            "name": rail,
            "pct": drops[worst],
            "mv": drops[worst] * supply * 10.0,
            "x": xs[worst],
            "y": ys[worst],
            "instance": names[worst],
            "nodes": len(volts),
            "panel": drop_panel(xs, ys, drops, die, scale, limit),
        })
    return {"level": level, "workload": workload, "supply": supply, "limit": limit, "die": die, "rails": rails}


def main():
    parser = argparse.ArgumentParser(description="Draws the static IR drop of both levels and workloads.")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff", help="sign-off output folder")
    parser.add_argument("--shift", type=Path, default=ROOT / "build/shift_ir", help="shift IR output folder")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="final DEF of each level")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--ram-lef", type=Path, default=flow_home / "platforms/asap7/lef/fakeram7_256x34.lef")
    parser.add_argument("--out", type=Path, default=ROOT / "runs")
    parser.add_argument("--level", choices=LEVELS, action="append", help="level to draw, both by default")
    parser.add_argument("--run", dest="runs", action="append", default=[], metavar="LEVEL=NAME",
                        help="sign-off run of a level, which also names its pictures (the level by default)")
    arguments = parser.parse_args()

    try:
        defs = dict(item.split("=", 1) for item in arguments.defs)
    except ValueError:
        parser.error("--def takes LEVEL=FILE")
    if sorted(defs) != sorted(LEVELS):
        parser.error(f"--def is needed for exactly {', '.join(LEVELS)}")
    try:
        runs = dict(item.split("=", 1) for item in arguments.runs)
    except ValueError:
        parser.error("--run takes LEVEL=NAME")
    if not set(runs) <= set(LEVELS):
        parser.error(f"--run names a level other than {', '.join(LEVELS)}")

    # Floorplans
    # The tile's outline in the top is its own die, read from the tile's DEF.
    try:
        tile_die, _ = read_def(Path(defs["hsr_tile"]), {})
        masters = {
            "hsr_tile": (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]),
            "fakeram7_256x34": read_macro_size(arguments.ram_lef, "fakeram7_256x34"),
        }
        top_die, top_outlines = read_def(Path(defs["hsr_top"]), masters)
        if not top_outlines:
            raise InputError(f"{defs['hsr_top']}: no hsr_tile or fakeram7_256x34 instance")
    except InputError as error:
        print(f"IR_MAP FAIL {error}")
        return 1
    floorplans = {"hsr_tile": (tile_die, []), "hsr_top": (top_die, top_outlines)}

    # Maps
    arguments.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for level in arguments.level or LEVELS:
        die, outlines = floorplans[level]
        run = runs.get(level, level)
        sources = {
            "functional": {
                "log": arguments.signoff / run / "ir/VDD.log",
                "VDD": arguments.signoff / run / "ir/VDD.voltage.csv",
                "VSS": arguments.signoff / run / "ir/VSS.voltage.csv",
            },
            "shift": {
                "log": arguments.shift / f"{level}.log",
                "VDD": arguments.shift / f"{level}_VDD.csv",
                "VSS": arguments.shift / f"{level}_VSS.csv",
            },
        }
        for workload, paths in sources.items():
            picture = arguments.out / f"{run}_ir_{workload}.png"
            try:
                case = build_case(level, workload, paths, die, PIXELS_PER_UM[level])
            except InputError as error:
                print(f"IR_MAP FAIL {level} {workload}: {error}")
                # Remove the case's earlier picture, so that no stale map is left beside the others.
                picture.unlink(missing_ok=True)
                failed = True
                continue
            write_png(picture, render(case, outlines, PIXELS_PER_UM[level]))
            for rail in case["rails"]:
                print(f"IR_MAP {level} {workload:<10} {rail['name']} worst {rail['pct']:.3f}% "
                      f"({rail['mv']:.2f} mV of {case['supply']:.2f} V) at ({rail['x']:.3f}, {rail['y']:.3f}) um "
                      f"{rail['instance']}, limit {case['limit']:.3f}%, {rail['nodes']} nodes, {picture}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
