#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

WELL = (1, 0)
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
PSELECT = (13, 0)
LIG = (16, 0)
LISD = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
M2_LABEL = (20, 2)
M2_PIN = (20, 251)
V1 = (21, 0)
V2 = (25, 0)
M3 = (30, 0)
PLACEMENT_BLOCKAGE = (31, 0)
SLVT = (97, 0)
BOUNDARY = (100, 0)
DIEAREA = (235, 0)
UNNAMED = (63, 0)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(db.Box(left, bottom, right, top))


def standard_cell(layout, name, gate_width):
    cell = layout.create_cell(name)
    box(cell, BOUNDARY, 0, 0, 864, 1080)
    box(cell, WELL, 0, 540, 864, 1080)
    box(cell, NSELECT, 0, 0, 864, 540)
    box(cell, PSELECT, 0, 540, 864, 1080)
    box(cell, SLVT, 0, 0, 864, 1080)
    for row in range(4):
        box(cell, FIN, 0, 100 + 240 * row, 864, 128 + 240 * row)
    box(cell, ACTIVE, 100, 80, 764, 460)
    box(cell, ACTIVE, 100, 620, 764, 1000)
    if gate_width:
        box(cell, GATE, 420, 0, 420 + gate_width, 1080)
    box(cell, LIG, 380, 500, 500, 580)
    box(cell, LISD, 200, 80, 280, 1000)
    box(cell, V0, 210, 500, 270, 560)
    box(cell, M1, 180, 200, 300, 880)
    cell.shapes(layout.layer(*M1_PIN)).insert(db.Text("Y", db.Trans(240, 540)))
    return cell


def via(layout, name, lower, cut, upper):
    cell = layout.create_cell(name)
    box(cell, lower, -40, -40, 40, 40)
    box(cell, cut, -20, -20, 20, 20)
    box(cell, upper, -40, -40, 40, 40)
    return cell


def build(variant):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("tdf")
    inverter = standard_cell(layout, "CASE_INV", 64 if variant == "bad" else 80)
    filler = standard_cell(layout, "CASE_FILL", 0)
    via12 = via(layout, "VIA_VIA12", M1, V1, M2)

    # placement
    for column in range(4):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(column * 1728, 0)))
        top.insert(db.CellInstArray(filler.cell_index(), db.Trans(column * 1728 + 864, 0)))
    box(top, DIEAREA, 0, 0, 6912, 2160)
    box(top, PLACEMENT_BLOCKAGE, 0, 1080, 1728, 2160)

    # routing of the final revision
    top.insert(db.CellInstArray(via12.cell_index(), db.Trans(240, 840)))
    top.insert(db.CellInstArray(via12.cell_index(), db.Trans(1968, 840)))
    box(top, M2, 200, 800, 2008, 880)
    box(top, M2, 3656, 800, 5500, 880)
    box(top, M2_PIN, 5420, 800, 5500, 880)
    label = top.shapes(layout.layer(*M2_LABEL))

    # metal-only change: the second net reaches another inverter through M3, and its label moves
    if variant == "final":
        top.insert(db.CellInstArray(via12.cell_index(), db.Trans(3696, 840)))
        label.insert(db.Text("hdr_valid", db.Trans(5460, 840)))
    else:
        label.insert(db.Text("hdr_valid", db.Trans(5440, 840)))
        via23 = via(layout, "VIA_VIA23", M2, V2, M3)
        top.insert(db.CellInstArray(via12.cell_index(), db.Trans(5424, 840)))
        top.insert(db.CellInstArray(via23.cell_index(), db.Trans(3696, 1400)))
        box(top, M2, 3656, 1360, 3736, 1440)
        box(top, M3, 3656, 1360, 5464, 1440)
        box(top, M1, 5384, 880, 5464, 1000)

    if variant == "unknown":
        box(top, UNNAMED, 100, 100, 300, 300)
    return layout


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for variant in ("final", "good", "bad", "unknown"):
        build(variant).write(str(folder / f"{variant}.gds"))


if __name__ == "__main__":
    main()
