"""Pin shapes off the 5 nm drawing grid, inside and outside the kit's SRAMs.

usage: check_offgrid.py GDS TOPCELL
Fails when a pin shape outside the kit's SRAM cells is off the grid, or when
the GDS cannot be read or holds no pin shape at all.
"""
import sys

import klayout.db as db

GRID_NM = 5
PIN_LAYERS = {(8, 2): "Metal1.pin", (10, 2): "Metal2.pin", (30, 2): "Metal3.pin",
              (50, 2): "Metal4.pin", (67, 2): "Metal5.pin", (126, 2): "TopMetal1.pin"}
KIT_MACRO = "RM_IHPSG13_"


def main():
    if len(sys.argv) != 3:
        print("FAIL usage: check_offgrid.py GDS TOPCELL")
        return 1
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        print(f"FAIL {sys.argv[1]} cannot be read: {error}")
        return 1
    top = layout.cell(sys.argv[2])
    if top is None:
        print(f"FAIL no cell {sys.argv[2]} in {sys.argv[1]}")
        return 1
    step = round(GRID_NM * 1e-3 / layout.dbu)

    inside = {}
    outside = {}
    total = 0
    for (layer, datatype), name in PIN_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            total += 1
            box = shapes.shape().bbox().transformed(shapes.trans())
            if any(value % step for value in (box.left, box.bottom, box.right, box.top)):
                in_kit = any(layout.cell(element.inst().cell_index).name.startswith(KIT_MACRO)
                             for element in shapes.path())
                target = inside if in_kit else outside
                target[name] = target.get(name, 0) + 1
                if not in_kit and target[name] <= 3:
                    print(f"off grid outside the kit's SRAMs: {name} {box.to_dtype(layout.dbu)}")
            shapes.next()

    if total == 0:
        print("FAIL no pin shape found")
        return 1
    for name, count in sorted(inside.items()):
        print(f"inside the kit's SRAMs: {count} {name} shapes off the {GRID_NM} nm grid")
    failed = sum(outside.values())
    for name, count in sorted(outside.items()):
        print(f"FAIL {count} {name} shapes off the {GRID_NM} nm grid outside the kit's SRAMs")
    print(f"check_offgrid {sys.argv[2]}: {total} pin shapes, {'failed' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
