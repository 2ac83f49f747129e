"""Each placed instance of a database with its master, origin, orientation and power net.

Usage: openroad -python scripts/supply_nets.py DB TABLE
"""

import pathlib
import sys

import odb

database_path = pathlib.Path(sys.argv[1])
table_path = pathlib.Path(sys.argv[2])
if table_path.exists():
    table_path.unlink()
if not database_path.is_file():
    sys.exit(f"supply_nets: no database {database_path}")

database = odb.read_db(odb.dbDatabase.create(), str(database_path))
block = database.getChip().getBlock() if database and database.getChip() else None
if block is None:
    sys.exit(f"supply_nets: {database_path} holds no block")

lines = [f"# instances of {database_path} with their power net, written by scripts/supply_nets.py",
         f"dbu\t{block.getDbUnitsPerMicron()}"]
unplaced = 0
for inst in block.getInsts():
    if not inst.isPlaced():
        unplaced += 1
        continue
    # unconnected power pins, or pins on different nets, give "-", which scripts/nwell_space.py refuses
    nets = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            net = iterm.getNet()
            nets.add(net.getName() if net else None)
    net_name = nets.pop() if len(nets) == 1 and None not in nets else "-"
    x, y = inst.getOrigin()
    lines.append("\t".join([inst.getName(), inst.getMaster().getName(), str(x), str(y),
                            str(inst.getOrient()), net_name]))

table_path.parent.mkdir(parents=True, exist_ok=True)
table_path.write_text("\n".join(lines) + "\n")
print(f"supply_nets: {len(lines) - 2} placed instances of {database_path} written to {table_path}, {unplaced} unplaced left out")
