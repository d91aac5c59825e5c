import os
import sys

import pya

# TopMetal2 belongs to the chip, so the block may draw neither it nor the
# TopVia2 cuts below it, on any datatype and in any cell. The layer
# numbers are read from the kit's map.
FORBIDDEN = ("TopMetal2", "TopVia2")


def forbidden_layers(map_file):
    numbers = set()
    with open(map_file) as rows:
        for row in rows:
            fields = row.split()
            if len(fields) >= 4 and fields[0] in FORBIDDEN:
                numbers.add(int(fields[2]))
            elif len(fields) >= 4 and fields[0] == "NAME" and fields[1].split("/")[0] in FORBIDDEN:
                numbers.add(int(fields[2]))
    return numbers


def main():
    map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    numbers = forbidden_layers(map_file)
    if not numbers:
        print(f"FAIL: no {' or '.join(FORBIDDEN)} layers found in {map_file}")
        return 1
    if not os.path.isfile(gds):  # noqa: F821, set by klayout -rd
        print(f"FAIL: {gds} is missing")  # noqa: F821
        return 1

    layout = pya.Layout()
    layout.read(gds)  # noqa: F821
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL: {gds} has {len(tops)} top cells")  # noqa: F821
        return 1
    top = tops[0]

    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if found < 10:
                box = shapes.shape().bbox().transformed(shapes.trans())
                print(f"FAIL: {info.layer}/{info.datatype} shape in {shapes.cell().name} at {box.to_dtype(layout.dbu)}")
            found += 1
            shapes.next()
    layers = ", ".join(str(number) for number in sorted(numbers))
    if found:
        print(f"FAIL: {found} shapes on layers {layers} in {gds}")  # noqa: F821
        return 1
    print(f"PASS: nothing on layers {layers} ({' and '.join(FORBIDDEN)}) in {top.name} of {gds}")  # noqa: F821
    return 0


sys.exit(main())
