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
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
