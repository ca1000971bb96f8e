import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a layout as a PNG picture.")
parser.add_argument("--layers", required=True, help="KLayout layer properties of the platform")
parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
parser.add_argument("gds_file")
parser.add_argument("png_file")
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds_file, True)
view.load_layer_props(args.layers)

# metal from M2 up, each in a flat colour, and the outline; the cells' own layers would cover the wires
colours = {20: 0x4060ff, 30: 0x30c030, 40: 0xe04040, 50: 0xe0c020, 60: 0x20c0e0, 235: 0xffffff}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    shown = node.source_datatype == 0 and node.source_layer in colours
    node.visible = shown
    if shown:
        node.fill_color = node.frame_color = colours[node.source_layer]
        node.dither_pattern = 1 if node.source_layer == 235 else 0
    layers.next()
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.png_file, args.width, height)
print(f"{args.png_file}: {args.width} x {height} px")
