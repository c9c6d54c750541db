"""Count the standard cells and hold buffers near the west edge of placed databases.

Run with: openroad -python -exit scripts/edge_cells.py DB.odb [DB.odb ...]
A cell counts when its origin lies within WIDTH um of the die's west edge.
Taps, fillers and decaps are left out, and so are macros.
"""
import os
import sys

import odb

WIDTH = 20.0


def count(path):
    if not os.path.isfile(path):
        raise SystemExit(f"edge_cells: no database at {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"edge_cells: cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    west = block.getDieArea().xMin() + WIDTH * dbu
    cells = hold = edge = edge_hold = 0
    edge_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        is_hold = name.startswith("HB")
        hold += is_hold
        if inst.getLocation()[0] < west:
            edge += 1
            edge_hold += is_hold
            edge_area += master.getWidth() * master.getHeight() / dbu / dbu
    print(f"{path}: {cells} cells, {hold} hold buffers; within {WIDTH:g} um of the west edge: "
          f"{edge} cells ({edge_area:.1f} um2), {edge_hold} hold buffers")


if len(sys.argv) < 2:
    raise SystemExit("usage: edge_cells.py DB.odb [DB.odb ...]")
for database in sys.argv[1:]:
    count(database)
