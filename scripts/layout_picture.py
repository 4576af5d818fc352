# Layout picture from a DEF
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd lef_files=A.lef,B.lef -rd out=PNG
import pya

# Read the DEF with its LEF views
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [path for path in lef_files.split(",") if path]  # noqa: F821
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
print(f"picture: read {def_file} with {len(lefdef.lef_files)} LEF files")  # noqa: F821

# Draw every layer into a small picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_index = view.load_layout(def_file, options, True)  # noqa: F821
view.max_hier()
view.zoom_fit()

# Hide the supply mesh and upper metals, which would cover the floorplan
hidden = [name for name in globals().get("hide", "").split(",") if name]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name in hidden or any(properties.source.startswith(name + " ") or properties.source.startswith(name + "/") for name in hidden):
        properties.visible = False
    layer.next()
width = int(globals().get("width", "480"))
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(out, width, height)  # noqa: F821
print(f"picture: wrote {out} at {width} x {height}")  # noqa: F821
