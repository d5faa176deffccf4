# =============================================================================
# layout_picture.py  PNG of a placed DEF or a GDS
# =============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd input=FILE -rd output=PNG
#         [-rd lefs="a.lef b.lef"] [-rd width=1200] [-rd lyp=layers.lyp]

import pya

source = input
target = output
pixels = int(globals().get("width", "1200"))

layout_options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    lefdef = pya.LEFDEFReaderConfiguration()
    lefdef.lef_files = globals().get("lefs", "").split()
    lefdef.read_lef_with_def = False
    layout_options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(source, layout_options, True)
if globals().get("lyp"):
    view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)

height = int(pixels * box.height() / box.width())
view.save_image(target, pixels, height)
print(f"wrote {target} ({pixels} x {height})")
