import os

import pya

# def_file and image_file come from klayout -rd
platform = os.environ["PLATFORM_DIR"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/sky130_fd_sc_hd.tlef", f"{platform}/lef/sky130_fd_sc_hd_merged.lef",
                    *os.environ["ADDITIONAL_LEFS"].split()]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("text-visible", "false")

# outlines of cells and stores, the met5 straps and the pins
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    name = props.source
    props.visible = name.startswith("OUTLINE") or name.startswith("met5 ") or "PIN" in name
    if name.startswith("met5 "):
        props.dither_pattern = 1
        props.fill_color = 0x4060a0
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(image_file, 1000, 1260)
