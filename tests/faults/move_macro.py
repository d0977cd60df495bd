# deliberate test bug: moves the SRAM u_line_mem0 by 10 um, for scripts/check_frozen.py to catch
# openroad -no_splash -exit -python tests/faults/move_macro.py --odb IN.odb --out OUT.odb
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()

found = [inst for inst in block.getInsts()
         if inst.getMaster().getType() == "BLOCK" and "u_line_mem0" in re.split(r"[./]", inst.getName())]
if len(found) != 1:
    sys.exit(f"move_macro: expected one u_line_mem0 macro, found {len(found)}")
macro = found[0]
x, y = macro.getLocation()

# A FIRM instance refuses a new origin (ODB-0359), so the status is lifted for the move
# and put back, which leaves the location as the only change.
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setLocation(x + 10 * block.getDbUnitsPerMicron(), y)
macro.setPlacementStatus(status)
print(f"moved {macro.getName()} from ({x}, {y}) to {tuple(macro.getLocation())}")

odb.write_db(db, arguments.out)
