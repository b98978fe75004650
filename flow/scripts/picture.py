"""Small layout picture of a placed stage: pads, macros, registers coloured by unit and the top straps.

klayout -zz -r flow/scripts/picture.py -rd shapes=STAGE.picture.txt -rd picture=PNG
"""

import pya

# unit or kind: (fill colour, drawn filled, legend text)
STYLE = {
    "die": (0x000000, False, None), "core": (0x808080, False, None), "pad": (0xc08040, True, "pads"),
    "macro": (0x9090a0, True, "SRAM macros"), "TopMetal1": (0xd0b000, False, "TopMetal1 straps"),
    "TopMetal2": (0xe07000, False, "TopMetal2 straps"), "top": (0x404040, True, "top level and wrappers"),
    "u_afe": (0x1f77b4, True, "u_afe AFE interface"), "u_fifo": (0x17becf, True, "u_fifo sample FIFO"),
    "u_lockin": (0x2ca02c, True, "u_lockin lock-in"), "u_pathproc": (0x9467bd, True, "u_pathproc path readout"),
    "u_recon": (0xd62728, True, "u_recon reconstruction"), "u_peak": (0xe377c2, True, "u_peak peak finder"),
    "u_regs": (0x8c564b, True, "u_regs registers"), "u_seq": (0xbcbd22, True, "u_seq frame sequencer"),
    "u_spi": (0xff7f0e, True, "u_spi SPI port"), "u_mbist": (0x7f7f7f, True, "u_mbist memory BIST"),
}
HEIGHT = 800

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {}
for line in open(shapes):  # noqa: F821 (given with -rd)
    kind, *box = line.split()
    kind = kind if kind in STYLE else "top"
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    top.shapes(layers[kind]).insert(pya.DBox(*map(float, box)))
    if kind == "die":
        die = pya.DBox(*map(float, box))

# cells first, then macros and pads, the straps on top
order = [kind for kind in STYLE if kind.startswith("u_") or kind == "top"] + ["core", "macro", "pad", "TopMetal1", "TopMetal2", "die"]

# legend
# Swatches and texts are placed in um to the right of the die, with a pixel of the 800 pixel high
# picture as the unit. Each swatch goes on its own kind's layer, so it takes the same style.
# The texts are drawn in the viewer's bitmap font, whose size 2 is about 11 pixels a character.
margin = 0.02 * die.height()
pixel = (die.height() + 2 * margin) / HEIGHT
entries = [kind for kind in STYLE if kind.startswith("u_")] + ["top", "macro", "pad", "TopMetal1", "TopMetal2"]
entries = [kind for kind in entries if kind in layers]
layers["legend"] = layout.layer(len(layers) + 1, 0, "legend")
row = 34 * pixel
swatch = 22 * pixel
left = die.right + 30 * pixel
first = die.center().y + len(entries) * row / 2
for index, kind in enumerate(entries):
    bottom = first - (index + 1) * row
    top.shapes(layers[kind]).insert(pya.DBox(left, bottom, left + swatch, bottom + swatch))
    text = pya.DText(STYLE[kind][2], pya.DTrans(pya.DVector(left + swatch + 10 * pixel, bottom + swatch / 2)))
    text.valign = pya.DText.VAlignCenter
    top.shapes(layers["legend"]).insert(text)
longest = max(len(STYLE[kind][2]) for kind in entries)
frame = pya.DBox(die.left - margin, die.bottom - margin, left + swatch + (longest * 11 + 30) * pixel, die.top + margin)

view = pya.LayoutView()
view.show_layout(layout, False)
# show_layout gives every layer a default hatched style as well, so we drop those first.
view.clear_layers()
styles = {kind: STYLE[kind][:2] for kind in order if kind in layers}
styles["legend"] = (0x000000, True)
for kind, (colour, filled) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    node.name = kind
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    # A text's frame would draw a dot at its origin.
    node.width = 0 if kind == "legend" else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "2")
# Lazy rendering draws the legend texts as bare points in a batch run.
view.set_config("text-lazy-rendering", "false")
view.max_hier()
view.save_image_with_options(picture, round(HEIGHT * frame.width() / frame.height()), HEIGHT, 0, 0, 0, frame, False)  # noqa: F821
