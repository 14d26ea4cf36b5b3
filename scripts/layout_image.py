# klayout -zz -r scripts/layout_image.py -rd def=DEF -rd lefs="A.lef B.lef" -rd out=PNG [-rd width=PIXELS]
import pya

lef_files = lefs.split()
width_px = int(globals().get("width", "900"))

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

box = view.cellview(0).layout().top_cell().dbbox()
height_px = int(width_px * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, width_px, height_px)
