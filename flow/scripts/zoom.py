# Metal1, Via1 and Metal2 of a window of two GDS files, as two pictures (klayout -zz -r)
import pya

colors = {(8, 0): 0x3060ff, (10, 0): 0xe03030, (19, 0): 0x000000}
patterns = {(8, 0): 5, (10, 0): 9, (19, 0): 1}

for name, path in (("base", base), ("eco", eco)):
    view = pya.LayoutView()
    view.load_layout(path, False)
    view.max_hier()
    view.clear_layers()
    for (layer, datatype), color in colors.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = patterns[(layer, datatype)]
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(pya.DBox(float(x1), float(y1), float(x2), float(y2)))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.save_image(f"{out}_{name}.png", 360, 300)
