# ============================================================================
# bank_turned.py : placed slice with its west bank turned R0
# ============================================================================
# Deliberate test bug for check_floorplan.py. Run with openroad -python:
#   openroad -python -exit tests/faults/bank_turned.py IN.odb OUT.odb
# check_floorplan.py --placed OUT.odb must then fail on the bank orientations.

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
               key=lambda inst: inst.getBBox().xMin())
west = banks[0]
x, y = west.getBBox().xMin(), west.getBBox().yMin()
west.setPlacementStatus("PLACED")
west.setOrient("R0")
west.setLocation(x, y)
west.setPlacementStatus("FIRM")
odb.write_db(database, sys.argv[2])
print(f"bank_turned: {west.getName()} turned R0 in {sys.argv[2]}")
