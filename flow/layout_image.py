# Layout picture

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

# Read the DEF named by -rd def=, with the LEFs given by -rd lefs=, and
# flatten it, because empty cell views would otherwise be drawn as labelled frames
layout = db.Layout()
layout.read(globals()["def"], options)
layout.top_cell().flatten(True)
view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Show cell outlines, macro and keep-out blockages, the TopMetal1 straps and
# the pins, and with -rd routed=1 the signal routing on Metal2 to Metal5 too
colours = {"OUTLINE": 0x305080, "Metal4.BLK": 0xa0a0a0, "PLACEMENT_BLK": 0x60b060, "TopMetal1": 0xc08040}
if globals().get("routed") == "1":
    colours.update({"Metal2": 0x6080c0, "Metal3": 0x60b060, "Metal4": 0xc06060, "Metal5": 0xb0a040})
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if props.source_name else props.name
    key = next((k for k in colours if name and (name == k or name.startswith(k + ".") or k == "OUTLINE" and name.startswith(k))), None)
    props.visible = key is not None or (name is not None and "PIN" in name.upper())
    if key:
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 5 if key == "TopMetal1" else 1
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png, 1200, 750)
print(f"layout_image: wrote {png}")
