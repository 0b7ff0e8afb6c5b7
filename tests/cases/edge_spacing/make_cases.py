"""Writes the layouts that the edge spacing deck is tried on, into the folder given.

Each layout holds 18 nm wires on one layer of the platform's map (M1 19/0, M2 20/0, M3 30/0)
in a top cell named case. good.gds keeps every gap at 18 nm or more, short edges too; each
other layout has exactly one gap under 18 nm, which the deck must find.
"""
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30}


def write(folder, name, layer, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    index = layout.layer(LAYERS[layer], 0)
    for left, bottom, right, top_edge in boxes:
        top.shapes(index).insert(db.Box(left, bottom, right, top_edge))
    layout.write(f"{folder}/{name}.gds")


def vertical(x, y0, y1):
    """An 18 nm vertical wire centred on x, in nm."""
    return (x - 9, y0, x + 9, y1)


def horizontal(y, x0, x1):
    """An 18 nm horizontal wire centred on y, in nm."""
    return (x0, y - 9, x1, y + 9)


def main():
    folder = sys.argv[1]
    for layer in LAYERS:
        # Side to side at 18 nm, tip to tip at 31 nm, a tip 25 nm from a side, a corner 20 nm
        # from a corner, and a via landing (18 x 28 nm) 18 nm beside a wire.
        write(folder, f"good_{layer}", layer, [
            vertical(0, 0, 1000), vertical(36, 0, 1000),
            vertical(72, 0, 400), vertical(72, 431, 1000),
            horizontal(1100, -200, 200), vertical(0, 1134, 1500),
            (100, 1600, 118, 1700), (132, 1714, 150, 1800),
            (36 - 9, 1900, 36 + 9, 1928), vertical(72, 1850, 2000),
        ])
    # Tip to tip at 16 nm on one M3 track: both edges are 18 nm long.
    write(folder, "m3_tip_to_tip", "M3", [vertical(0, 0, 400), vertical(0, 416, 800)])
    # A tip 12 nm from the side of a crossing M3 wire.
    write(folder, "m3_tip_to_side", "M3", [horizontal(0, -300, 300), vertical(0, 21, 400)])
    # A via landing on M3 whose corner is 10 nm by 10 nm from a wire's corner (14 nm).
    write(folder, "m3_corner", "M3", [vertical(0, 0, 400), (19, 410, 37, 438)])
    # Side to side at 17 nm over a long run, which every deck finds.
    write(folder, "m3_side", "M3", [vertical(0, 0, 1000), vertical(35, 0, 1000)])
    # Tip to tip at 16 nm on one M2 track.
    write(folder, "m2_tip_to_tip", "M2", [horizontal(0, 0, 400), horizontal(0, 416, 800)])
    # Tip to tip at 16 nm on one M1 track.
    write(folder, "m1_tip_to_tip", "M1", [vertical(0, 0, 400), vertical(0, 416, 800)])


if __name__ == "__main__":
    main()
