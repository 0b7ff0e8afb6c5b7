"""Draws a window of a GDS, with the markers of a KLayout report over it, as a PNG.

Usage: gds_window_picture.py GDS LYRDB X0 Y0 X1 Y1 OUT.png [LAYER/DATATYPE ...]

The window is in um. Only the layers named are drawn (default M2 20/0, M3 30/0, M4 40/0 of
the platform's map), each in its own colour, and every marker of the report that falls in the
window is drawn as a red box.
"""
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.rdb  # noqa: F401  (binds the report's values)

COLOURS = [0x3070ff, 0x20c040, 0xd0a000, 0xa040d0, 0x00b0b0]


def main():
    gds, report, x0, y0, x1, y1, out = sys.argv[1:8]
    layers = sys.argv[8:] or ["20/0", "30/0", "40/0"]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    for number, layer in enumerate(layers):
        layer_number, datatype = (int(value) for value in layer.split("/"))
        props = lay.LayerProperties()
        props.source = f"{layer_number}/{datatype}@{index + 1}"
        colour = COLOURS[number % len(COLOURS)]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 5
        view.insert_layer(view.end_layers(), props)
    if report != "-":
        rdb_index = view.create_rdb("markers")
        database = view.rdb(rdb_index)
        database.load(report)
        view.open_rdb_browser = False
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    markers = []
    if report != "-":
        for category in database.each_category():
            for item in database.each_item_per_category(category.rdb_id()):
                for value in item.each_value():
                    if value.is_edge_pair():
                        area = value.edge_pair().bbox().enlarged(0.05, 0.05)
                        if area.overlaps(box):
                            marker = lay.Marker(view)
                            marker.set(area)
                            marker.color = 0xff0000
                            marker.frame_color = 0xff0000
                            marker.line_width = 3
                            markers.append(marker)
    view.zoom_box(box)
    view.save_image(out, 900, int(900 * box.height() / box.width()))
    print(f"{out}: {gds} window {box}, {len(markers)} markers")


if __name__ == "__main__":
    main()
