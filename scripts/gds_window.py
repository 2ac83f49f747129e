"""Cut a window out of a GDS into a flat GDS of its own, for a run of the kit's decks on a small area.

    $PYTHON_EXE scripts/gds_window.py IN.gds OUT.gds X1 Y1 X2 Y2

Coordinates are in um. Every layer of the top cell's hierarchy inside the box is flattened into one
top cell of the same name. Shapes are cut at the box, so the decks mark widths and spaces along its
edges; only markers inside it judge the layout.
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    x1, y1, x2, y2 = (float(value) for value in sys.argv[3:7])
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_window: {source} has {len(tops)} top cells, not one")
    top = tops[0]
    box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
    clipped = layout.cell(layout.clip(top.cell_index(), box))
    clipped.flatten(True)
    window = db.Layout()
    window.dbu = layout.dbu
    cell = window.create_cell(top.name)
    shapes = 0
    for index in layout.layer_indexes():
        layer = window.layer(layout.get_info(index))
        cell.shapes(layer).insert(clipped.shapes(index))
        shapes += clipped.shapes(index).size()
    if shapes == 0:
        sys.exit(f"gds_window: no shape of {source} lies in {box}")
    window.write(target)
    print(f"gds_window: {shapes} shapes of {source} in ({x1}, {y1}) to ({x2}, {y2}) um written to {target}")


if __name__ == "__main__":
    main()
