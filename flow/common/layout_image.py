import sys
import klayout.db as db
import klayout.lay as lay

def main(def_file, png_file, platform, width):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
        f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    config.produce_cell_outlines = True
    config.produce_via_geometry = False
    config.read_lef_with_def = False
    options.lefdef_config = config

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-font", "0")
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()

    # Cell outlines and the M5 and M6 straps only, so that the picture stays small.
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = node.source_name or node.name or ""
        node.visible = name.startswith(("OUTLINE", "M5", "M6", "PIN"))
        view.set_layer_properties(layers, node)
        layers.next()

    box = view.active_cellview().cell.dbbox()
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(png_file, width, height)

if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]))
