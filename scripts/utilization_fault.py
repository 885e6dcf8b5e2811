import sys
from pathlib import Path

import odb

# Unplaced buffers worth 5% of the core area are added to the synthesized netlist
synth_path, placed_path, fault_path = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, synth_path)
block = database.getChip().getBlock()
placed = odb.dbDatabase.create()
odb.read_db(placed, placed_path)
core = placed.getChip().getBlock().getCoreArea()

buffer = database.findMaster("sg13g2_buf_2")
count = int(0.05 * core.dx() * core.dy() / (buffer.getWidth() * buffer.getHeight())) + 1
for index in range(count):
    odb.dbInst.create(block, buffer, f"utilization_fault_{index}")
Path(fault_path).parent.mkdir(parents=True, exist_ok=True)
odb.write_db(database, fault_path)
print(f"added {count} buffers to {fault_path}")
