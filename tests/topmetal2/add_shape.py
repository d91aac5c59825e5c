import sys

import pya

# A copy of the final GDS with one 10 x 60 um rectangle on TopMetal2
# (134/0) in the top cell, for the check's negative run.
layout = pya.Layout()
layout.read(source)  # noqa: F821, set by klayout -rd
top = layout.top_cell()
layer = layout.layer(134, 0)
top.shapes(layer).insert(pya.DBox(100.0, 100.0, 110.0, 160.0))
layout.write(target)  # noqa: F821
print(f"added one TopMetal2 rectangle to {top.name} in {target}")  # noqa: F821
sys.exit(0)
