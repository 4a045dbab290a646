import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_net_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(lyp)

# FENCES
# DEF regions are not drawn, so the fences go on a layer of their own as red outlines.
layout = view.active_cellview().layout()
fence_layer = layout.layer(pya.LayerInfo(1000, 0))
for fence in fences.split(";"):
    layout.top_cell().shapes(fence_layer).insert(pya.DBox(*[float(value) for value in fence.split()]))
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    if layer.current().source_layer == 1000:
        layer.current().frame_color = 0xff0000
        layer.current().dither_pattern = 1
        layer.current().width = 3
    layer.next()

view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
