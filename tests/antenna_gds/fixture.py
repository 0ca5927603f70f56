#!/usr/bin/env python3
"""Two small layouts for the test of scripts/antenna_gds.py.

Both hold one sg13g2_inv_1 whose input takes a Metal2 strip of 300 x 0.4 um
(120 um2 against the input's 0.2418 um2 of gate, a ratio near 500). In
long_wire.gds nothing else joins the strip, so the check must fail; in
long_wire_diode.gds an sg13g2_antennanp joins it at Metal2, so the check
must pass. The cells are read from the kit's library at run time.
"""

import os
import sys
from pathlib import Path

import klayout.db as db

METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)


def build(path: Path, diode: bool) -> None:
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
    layout = db.Layout()
    layout.read(str(kit))
    top = layout.create_cell("fixture")
    def place(name, x):
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"fixture: no cell {name} in {kit}")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
    def shape(layer, box):
        top.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    place("sg13g2_inv_1", 0.0)
    # the inverter's input pin (Metal1 0.31..0.625 x 1.52..1.85) up to the strip
    shape(VIA1, (0.37, 1.59, 0.56, 1.78))
    shape(METAL2, (0.30, 1.48, 300.30, 1.88))
    if diode:
        # the diode's pin (Metal1 0.38..0.63 x 1.13..2.68) at x = 20 um
        place("sg13g2_antennanp", 20.0)
        shape(VIA1, (20.41, 1.59, 20.60, 1.78))
    # keep only the fixture and what it uses
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and not top.called_cells().__contains__(cell.cell_index()):
            layout.delete_cell(cell.cell_index())
    layout.write(str(path))


def main() -> int:
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tests/antenna_gds")
    out.mkdir(parents=True, exist_ok=True)
    build(out / "long_wire.gds", diode=False)
    build(out / "long_wire_diode.gds", diode=True)
    print(f"fixture: wrote {out}/long_wire.gds and {out}/long_wire_diode.gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
