import pya

# Variables from klayout -rd: layout_def, lefs, layers, picture
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 960, 620)
print(f"layout picture: {picture}")
