import os, sys, glob
import klayout.db as db
import klayout.lay as lay

def_file, png, *layers = sys.argv[1:]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"] + sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef")) \
     + [platform + m + ".lef" for m in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64")]
lefs += os.environ.get("EXTRA_LEFS", "").split()
opts = db.LoadLayoutOptions()
cfg = opts.lefdef_config
cfg.lef_files = lefs
cfg.macro_resolution_mode = 1
cfg.produce_cell_outlines = True
view = lay.LayoutView()
view.load_layout(def_file, opts, True)
view.max_hier()
view.add_missing_layers()
it = view.begin_layers()
while not it.at_end():
    p = it.current()
    name = p.source
    keep = (not layers) or any(name.startswith(l) for l in layers) or "OUTLINE" in name.upper()
    p.visible = keep
    view.set_layer_properties(it, p)
    it.next()
view.zoom_fit()
view.save_image(png, 800, int(800 * float(os.environ.get("ASPECT", "0.4"))))
print("wrote", png)
