#!/usr/bin/env python3
# Run as: openroad -python tests/base_hash/moved_cell.py IN.odb OUT.odb
# a copy of the routed base with one filler cell moved by one site, which the hash check must refuse
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
filler = next((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER")), None)
if filler is None:
    print("moved_cell: no filler cell in the database", file=sys.stderr)
    sys.stdout.flush()
    os._exit(1)
x, y = filler.getLocation()
filler.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
odb.write_db(database, sys.argv[2])
print(f"moved {filler.getName()} by one site")
sys.stdout.flush()
os._exit(0)
