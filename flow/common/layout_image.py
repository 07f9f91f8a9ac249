import argparse
import re
import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

# Pastel fills for the units' cells, in the order of the units' names
UNIT_COLOURS = ["#9ec5e8", "#a9d18e", "#ffd966", "#c9a6e4", "#f2a2a2", "#8fd3cf", "#d6c29a", "#b4b4e8"]
OTHER_COLOUR = "#a6a6a6"
WIRE_COLOUR = "#d0d0d0"
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
# Units of fewer cells are drawn with the other cells.
SMALLEST_UNIT = 50
LEGEND_PIXELS = 165
LINE_PIXELS = 14


def read_def(def_file, platform, extra_lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
        f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + extra_lefs
    config.read_lef_with_def = False
    # Without mode 1 the macros stay empty ghost cells, with no outline or pins.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_via_geometry = False
    config.produce_special_routing = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.net_property_name = "net"
    config.instance_property_name = "inst"
    options.lefdef_config = config
    # The reader warns once for every via and special-net layer, which are left out on purpose.
    tl.Logger.set_verbosity(-1)
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def find_layer(layout, name, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype == datatype:
            return index
    return None


def plain(name):
    return (name or "").replace("\\", "")


def unit_of(name):
    first = name.split("/")[0]
    if "/" not in name or not first.startswith(("u_", "g_")):
        return ""
    return re.sub(r"^g_\w+\[\d+\]\.", "", first)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--long-side", type=int, default=560)
    parser.add_argument("--routing", default="", help="signal layers to draw, under the cells")
    parser.add_argument("--close", type=float, default=0.6, help="largest gap between cells of a unit, um")
    parser.add_argument("--supplies", default="", help="supply nets, whose pins are left out")
    parser.add_argument("--clock", help="listing of clock nets, tile clock trunks and clock cells")
    args = parser.parse_args()

    source = read_def(args.def_file, args.platform, args.lef)
    top = source.top_cell()
    outline = find_layer(source, "OUTLINE", 0)
    die = top.bbox_per_layer(outline)

    # Micrometres a pixel, with the legend beside the die
    scale = max(die.height() / args.long_side,
                die.width() / (args.long_side - LEGEND_PIXELS)) * source.dbu
    pixel = int(scale / source.dbu)

    clock = {"net": set(), "trunk": set(), "cell": set()}
    if args.clock:
        with open(args.clock) as listing:
            for line in listing:
                kind, name = line.split(maxsplit=1)
                clock[kind].add(plain(name.strip()))
        if not all(clock.values()):
            raise SystemExit(f"{args.clock}: lists no " + " or no ".join(kind for kind in clock if not clock[kind]))
    clock_nets = clock["net"] | clock["trunk"]

    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = picture.layer(len(layers) + 1, 0)
        return canvas.shapes(layers[key])

    def label(text, x, y, key="label", align=db.Text.HAlignCenter):
        mark = db.Text(text, db.Trans(db.Point(x, y)))
        mark.halign = align
        mark.valign = db.Text.VAlignCenter
        shapes(key).insert(mark)

    shapes("die").insert(die)

    # MACROS AND CELLS
    cells = {}
    found_clock_cells = 0
    for instance in top.each_inst():
        master = instance.cell
        if master.name.startswith("VIA"):
            continue
        box = master.bbox_per_layer(outline).transformed(instance.cplx_trans)
        if box.empty():
            raise SystemExit(f"{master.name}: no outline, so its LEF was not read")
        name = plain(instance.property("inst"))
        if master.name == "hsr_tile":
            shapes("tile").insert(box)
            tile_number = re.search(r"\[(\d+)\]", name)
            label(f"tile {tile_number.group(1)}" if tile_number else name, box.center().x, box.center().y)
            if args.clock:
                continue
            # Signal pins only, since the supply pins are the tile's M6 straps
            for metal in ("M3", "M4"):
                index = find_layer(source, f"{metal}.PIN", 2)
                if index is None:
                    continue
                for pin in master.shapes(index).each():
                    mark = pin.bbox().transformed(instance.cplx_trans).enlarged(pixel // 2, pixel // 2)
                    shapes("tile pin").insert(mark)
            continue
        if master.name.startswith("fakeram"):
            shapes("plane").insert(box)
            continue
        if master.name.startswith(PHYSICAL_ONLY):
            continue
        if name in clock["cell"]:
            found_clock_cells += 1
            shapes("clock cell").insert(box.enlarged(pixel, pixel))
        cells.setdefault(unit_of(name), []).append(box)
    if args.clock and found_clock_cells == 0:
        raise SystemExit(f"{args.clock}: none of the clock cells is in {args.def_file}")

    units = sorted(unit for unit, boxes in cells.items() if unit and len(boxes) >= SMALLEST_UNIT)
    colour_of = {unit: UNIT_COLOURS[number % len(UNIT_COLOURS)] for number, unit in enumerate(units)}
    # The fill and tap cells are left out, and closing the gaps that they leave keeps the picture
    # small and each unit a plain area.
    if not args.clock:
        gap = int(args.close / source.dbu)
        areas = {}
        for unit, boxes in cells.items():
            key = f"cells {unit}" if unit in colour_of else "cells"
            areas.setdefault(key, db.Region()).insert(boxes)
        for key, area in areas.items():
            shapes(key).insert(area.merged().sized(gap).sized(-gap))

    # ROUTING
    metals = [metal for metal in args.routing.split(",") if metal]
    found_clock_wires = 0
    for metal in metals:
        index = find_layer(source, metal, 0)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            net = plain(shape.property("net"))
            if net in clock_nets:
                found_clock_wires += 1
                shapes("trunk wire" if net in clock["trunk"] else "clock wire").insert(shape)
            elif not args.clock:
                shapes(f"route {metal}").insert(shape)
    if args.clock and found_clock_wires == 0:
        raise SystemExit(f"{args.clock}: no wire of a clock net on {' '.join(metals)}")

    # PINS OF THE LEVEL
    supplies = set(args.supplies.split(","))
    for metal in ("M2", "M3", "M4", "M5", "M6", "M7"):
        index = find_layer(source, f"{metal}.PIN", 2)
        if index is None:
            continue
        for pin in top.shapes(index).each():
            net = plain(pin.property("net"))
            if net in supplies or (args.clock and net not in clock_nets):
                continue
            shapes("pin").insert(pin.bbox().enlarged(pixel, pixel))

    # STYLES, BOTTOM FIRST
    faint = bool(args.clock)
    styles = [("die", "#ffffff", "#404040", 1, 1, None)]
    for metal in metals:
        styles.append((f"route {metal}", WIRE_COLOUR, WIRE_COLOUR, 0, 0, None))
    styles.append(("cells", OTHER_COLOUR, OTHER_COLOUR, 0, 0, "other cells"))
    for unit in units:
        styles.append((f"cells {unit}", colour_of[unit], colour_of[unit], 0, 0, unit))
    styles += [
        ("plane", "#fbeadc" if faint else "#e07b39", "#d9a57a" if faint else "#8a3f0c", 0, 1, "plane (SRAM)"),
        ("tile", "#f1f4f9" if faint else "#e4ecf7", "#a9b7cc" if faint else "#5b7bb0", 0, 1, "hsr_tile"),
        ("tile pin", "#2f4f8f", "#2f4f8f", 0, 0, "tile pins"),
        ("clock wire", "#2e75b6", "#2e75b6", 0, 0, "top clock nets"),
        ("trunk wire", "#c00000", "#c00000", 0, 0, "tile clock trunks"),
        ("clock cell", "#202020", "#202020", 0, 0, "clock cells"),
        ("pin", "#b000b0", "#b000b0", 0, 0, "pins"),
        ("label", "#000000", "#000000", 0, 0, None),
    ]

    # LEGEND
    legend = {key: text for key, fill, frame, dither, width, text in styles if text}
    legend["wires"] = f"wires {metals[0]} to {metals[-1]}" if metals else ""
    if args.clock:
        legend["pin"] = "clock pins"
    order = ["tile", "plane"] + [f"cells {unit}" for unit in units] + \
        ["cells", "tile pin", "pin", "wires", "trunk wire", "clock wire", "clock cell"]
    left = die.right + 8 * pixel
    row = die.top - LINE_PIXELS * pixel
    for key in order:
        drawn = key in layers or (key == "wires" and any(f"route {metal}" in layers for metal in metals))
        if not drawn:
            continue
        shapes(key).insert(db.Box(left, row - 4 * pixel, left + 9 * pixel, row + 5 * pixel))
        label(legend[key], left + 13 * pixel, row, "legend", db.Text.HAlignLeft)
        row -= LINE_PIXELS * pixel
    styles.append(("wires", WIRE_COLOUR, WIRE_COLOUR, 0, 0, None))
    styles.append(("legend", "#000000", "#000000", 0, 0, None))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    # Each layer of the list is drawn over the ones before it.
    for key, fill, frame, dither, width, text in styles:
        if key not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[key]).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    area = db.DBox(die.left * source.dbu, die.bottom * source.dbu,
                   die.left * source.dbu + (die.width() * source.dbu / scale + LEGEND_PIXELS) * scale,
                   die.top * source.dbu)
    width = round(area.width() / scale)
    height = round(area.height() / scale)
    view.save_image_with_options(args.png_file, width, height, 0, 1, 0, area, False)


if __name__ == "__main__":
    main()
