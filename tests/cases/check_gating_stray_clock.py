"""Bad input for check_entry_gating: one flop of staging entry 3 clocked from the free clock or from entry 4's gate."""
import sys

import odb

source, target, mode = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def find(prefix, master):
    for inst in block.getInsts():
        if inst.getName().replace("\\", "").startswith(prefix) and inst.getMaster().getName().startswith(master):
            return inst
    sys.exit(f"no {master} instance under {prefix}")


flop = find("u_stage_rf.g_entry[3].stored[", ("DFF", "SDF"))
if mode == "free":
    net = block.findBTerm("clk").getNet()
else:
    net = find("u_stage_rf.g_entry[4].", "ICG").findITerm("GCLK").getNet()
clock = flop.findITerm("CLK")
clock.disconnect()
clock.connect(net)
print(f"{flop.getName()} CLK moved to {net.getName()}")
odb.write_db(db, target)
