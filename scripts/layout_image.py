"""Picture of a GDS, all layers, as KLayout draws it with its default layer colours.

Usage: layout_image.py GDS TOP PNG [WIDTH]

The routed block's picture under runs/ is made with this from the final GDS. The script fails
when the GDS has no such top cell or the cell is empty.
"""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_image.py GDS TOP PNG [WIDTH]")
    gds, top, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"layout_image: {gds} has no cell {top}")
    box = cell.dbbox()
    if box.empty():
        sys.exit(f"layout_image: cell {top} of {gds} is empty")

    view = lay.LayoutView()
    index = view.load_layout(gds, True)
    view.active_cellview().cell_name = top
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"layout_image: {png}, {width} x {height} pixels, cell {top} of {gds} (cellview {index})")


if __name__ == "__main__":
    main()
