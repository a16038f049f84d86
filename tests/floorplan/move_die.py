#!/usr/bin/env python3
"""Placed database with a wider die"""

# Run as: openroad -python -exit tests/floorplan/move_die.py IN.odb OUT.odb MICRONS

import sys

import odb

source, target, microns = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
die = block.getDieArea()

# Move the east edge only, so the core and every cell stay where they are
shift = round(microns * block.getDbUnitsPerMicron())
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + shift, die.yMax()))
odb.write_db(db, target)
print(f"move_die: east edge {die.xMax()} to {die.xMax() + shift} dbu, written to {target}", flush=True)
