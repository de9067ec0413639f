import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_routing = False
config.produce_special_routing = False
# macro outlines come from their LEF sizes, since the reader draws nothing for their blockages
sizes = {}
for lef in lef_files:
    with open(lef) as handle:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# one layer for each kind of instance, drawn from the placed outlines
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
kinds = {
    "macro": picture.layer(1, 0),
    "flop": picture.layer(2, 0),
    "gate": picture.layer(3, 0),
    "tap": picture.layer(4, 0),
    "pin": picture.layer(5, 0),
    "core": picture.layer(6, 0),
}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    box = instance.bbox()
    if (box.empty() or name.startswith("fake")) and name in sizes:
        width, height = sizes[name]
        box = db.Box(0, 0, round(width / placed.dbu), round(height / placed.dbu)).transformed(instance.trans)
    if name.startswith("fake"):
        kind = "macro"
    elif name.startswith(("SDF", "DFF", "ICG")):
        kind = "flop"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "gate"
    canvas.shapes(kinds[kind]).insert(box)
for layer in placed.layer_indexes():
    if placed.get_info(layer).name.endswith(".PIN"):
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            if max(box.width(), box.height()) < 5 / placed.dbu:
                canvas.shapes(kinds["pin"]).insert(box.enlarged(300, 300))
canvas.shapes(kinds["core"]).insert(top.bbox())

picture_file = image_file.rsplit(".", 1)[0] + ".oas"
picture.write(picture_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_file, True)
view.max_hier()
styles = {
    "6/0": (0x000000, 0xffffff, 1),
    "4/0": (0x9a9a9a, 0x9a9a9a, 0),
    "3/0": (0x6f8fbf, 0xb9cbe6, 0),
    "2/0": (0x2e8b57, 0x7fc79f, 0),
    "1/0": (0x404040, 0x8c8c8c, 0),
    "5/0": (0xd02020, 0xd02020, 0),
}
for layer in view.each_layer():
    for source, (frame, fill, pattern) in styles.items():
        if layer.source.startswith(source):
            layer.frame_color = frame
            layer.fill_color = fill
            layer.dither_pattern = pattern
view.zoom_fit()
view.save_image(image_file, 1600, 1100)
