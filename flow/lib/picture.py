# renders a DEF and its LEFs to a PNG
# klayout -zz -r flow/lib/picture.py -rd def=X.def -rd lefs="a.lef b.lef" -rd out=X.png [-rd width=1200] [-rd box="x0 y0 x1 y1"]
# box, in um, shows one region of the layout in place of the whole
import pya

width = int(globals().get("width", "1200"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(globals()["def"], options, True)
view.max_hier()
view.zoom_fit()

layout = view.cellview(index).layout()
if "box" in globals():
    x0, y0, x1, y1 = [float(v) for v in globals()["box"].split()]
    region = pya.DBox(x0, y0, x1, y1)
    view.zoom_box(region)
    height = max(200, int(width * region.height() / max(1e-3, region.width())))
else:
    box = layout.top_cell().bbox()
    height = max(200, int(width * box.height() / max(1, box.width())))
view.save_image(out, width, min(height, 4 * width))
