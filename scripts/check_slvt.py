import argparse
import os
import sys

import odb

SLVT_LIMIT = 0.28
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL_TYPES = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("database", help="OpenROAD database")
args = parser.parse_args()

# DATABASE
if not os.path.isfile(args.database):
    fail(f"no database {args.database}")
try:
    db = odb.read_db(odb.dbDatabase.create(), args.database)
except Exception as error:
    fail(f"cannot read {args.database}: {error}")
if db is None or db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"cannot read {args.database}")
block = db.getChip().getBlock()

# CELL COUNT
# Logic, buffers, flops, clock gates, ties and clock-tree cells count. Taps,
# end caps, fill and decap hold no logic and are left out, as are the macros.
counted = {}
excluded = {}
macros = 0
unknown = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        macros += 1
        continue
    if master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_NAMES):
        excluded[master.getType()] = excluded.get(master.getType(), 0) + 1
        continue
    label = next((label for suffix, label in FLAVOURS.items() if name.endswith(suffix)), None)
    if label is None:
        unknown[name] = unknown.get(name, 0) + 1
        continue
    counted[label] = counted.get(label, 0) + 1

total = sum(counted.values())
slvt = counted.get("SLVT", 0)
print(f"database {args.database}")
print("counted: logic, buffers, flops, clock gates, ties and clock-tree cells")
left_out = [f"{count} {kind}" for kind, count in sorted(excluded.items())] + [f"{macros} macros"]
print("left out: " + ", ".join(left_out))
for label in ("LVT", "SLVT", "RVT", "SRAM"):
    if label in counted:
        print(f"{label:5s} {counted[label]:8d}")
print(f"total {total:8d}")

if unknown:
    fail("cells of no known threshold flavour: "
         + ", ".join(f"{count} {name}" for name, count in sorted(unknown.items())[:10]))
if total == 0:
    fail("no standard cell counted")
share = slvt / total
verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
print(f"{verdict} SLVT {slvt} of {total} cells, {100 * share:.2f}% against at most {100 * SLVT_LIMIT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
