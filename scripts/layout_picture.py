# Renders a DEF or GDS of the partition to a small PNG for the README and runs/.
# Run as: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd picture=OUT.png [-rd lefs="A.lef B.lef"]
import pya

layout_file = layout
picture_file = picture
lef_files = lefs.split() if "lefs" in globals() and lefs else []

view = pya.LayoutView()
options = pya.LoadLayoutOptions()
if lef_files:
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
view.load_layout(layout_file, options, True)
view.max_hier()

# The TopMetal1 straps and their vias (kit layers 125 and 126) would hide everything below them.
hidden = {125, 126}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture_file, 700, 1000)
print(f"wrote {picture_file}")
