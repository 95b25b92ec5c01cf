"""Holds the threshold mix of a placed or final database to the SLVT limit."""
import os
import re
import sys

import odb

if "SLVT_MAX_PCT" not in os.environ:
    print("FAIL flow setting SLVT_MAX_PCT is not set; run this check through make")
    sys.exit(2)
limit = float(os.environ["SLVT_MAX_PCT"])

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    print(f"FAIL no database at {sys.argv[1:]}")
    sys.exit(2)
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
if db.getChip() is None or db.getChip().getBlock() is None:
    print(f"FAIL {sys.argv[1]} holds no block")
    sys.exit(2)
block = db.getChip().getBlock()

# Taps, fill and decap carry no logic and are placed by rule, so they are left out of the share.
# Tie cells are counted, because synthesis and repair choose them like any other cell.
flavours = {"L": 0, "R": 0, "SL": 0}
left_out = {"taps": 0, "fill": 0, "decap": 0, "macros": 0}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        left_out["macros"] += 1
    elif master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        left_out["taps"] += 1
    elif master.getType() == "CORE_SPACER" or name.startswith("FILLER"):
        left_out["fill"] += 1
    elif name.startswith("DECAP"):
        left_out["decap"] += 1
    else:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if match:
            flavours[match.group(1)] += 1
        else:
            unknown.append(f"{inst.getName()} ({name})")

total = sum(flavours.values())
print(f"{total} standard cells counted, left out: " + ", ".join(f"{count} {kind}" for kind, count in left_out.items()))
for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    share = 100 * flavours[flavour] / total if total else 0.0
    print(f"{label:5} (_{flavour}) {flavours[flavour]:7} {share:6.2f}%")

failed = False
if unknown:
    print(f"FAIL {len(unknown)} cells of no known flavour, first {unknown[0]}")
    failed = True
if total == 0:
    print("FAIL no standard cell found")
    sys.exit(1)
share = 100 * flavours["SL"] / total
passed = share <= limit
print(f"{'PASS' if passed else 'FAIL'} SLVT share {share:.2f}% of {total} cells (limit {limit:g}%)")
sys.exit(0 if passed and not failed else 1)
