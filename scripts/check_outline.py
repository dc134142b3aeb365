import argparse
import os
import sys

import odb

ASPECT = 1.6
START_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
PHYSICAL_TYPES = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL no database {path}")
    try:
        db = odb.read_db(odb.dbDatabase.create(), path)
    except Exception as error:
        raise SystemExit(f"FAIL cannot read {path}: {error}")
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"FAIL cannot read {path}")
    return db, db.getChip().getBlock()


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# Area in um2 of standard cells and macros. With scan_size, a plain flop
# counts at the size of its scan twin, as the floorplan sizes the core.
def cell_areas(db, block, scan_size):
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    macros = 0
    swapped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_NAMES):
            continue
        if scan_size and name.startswith("DFFHQN"):
            twin = db.findMaster("SDFH" + name[len("DFFHQN"):])
            if twin is None:
                raise SystemExit(f"FAIL {name} has no scan twin in the database")
            master = twin
            swapped += 1
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros, swapped


parser = argparse.ArgumentParser()
parser.add_argument("floorplan", help="floorplan database, before placement")
parser.add_argument("--later", help="a later database, for its utilization")
args = parser.parse_args()

# OUTLINE
db, block = load(args.floorplan)
dbu = block.getDbUnitsPerMicron()
sites = {(row.getSite().getWidth(), row.getSite().getHeight()) for row in block.getRows()}
if len(sites) != 1:
    raise SystemExit(f"FAIL expected one row site, found {len(sites)}")
site_width, row_height = sites.pop()
core = block.getCoreArea()
die = block.getDieArea()
print(f"floorplan {args.floorplan}")
print(f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
print(f"row {row_height / dbu:.3f} um, site {site_width / dbu:.3f} um")

# A rectangle passes when it lies within one row in height and one site in
# width of an exact 1.6:1 rectangle.
for label, box in (("core", core), ("die", die)):
    width = box.dx()
    height = box.dy()
    error = abs(width - ASPECT * height)
    allowed = site_width + ASPECT * row_height
    check(f"{label} 1.6:1", error <= allowed,
          f"{width / height:.4f}, width {error / dbu:.3f} um from 1.6 x height, {allowed / dbu:.3f} allowed")
    check(f"{label} wider east-west", width > height, f"{width / dbu:.3f} against {height / dbu:.3f} um")

check("core on whole rows and sites", core.dy() % row_height == 0 and core.dx() % site_width == 0,
      f"{core.dy() / row_height:.2f} rows, {core.dx() / site_width:.2f} sites")

# START UTILIZATION
cells, macros, swapped = cell_areas(db, block, scan_size=True)
core_area = core.dx() * core.dy() / dbu / dbu
start = (cells + macros) / core_area
print(f"cells {cells:.1f} um2 ({swapped} plain flops at scan size), macros {macros:.1f} um2, core {core_area:.1f} um2")
check("start utilization 53%", abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{100 * start:.2f}%, {100 * UTILIZATION_TOLERANCE:.1f} points allowed")

# LATER UTILIZATION
# Reported, not bounded. The outline must still be the floorplan's.
if args.later:
    later_db, later_block = load(args.later)
    same = later_block.getDbUnitsPerMicron() == dbu and corners(later_block.getCoreArea()) == corners(core) \
        and corners(later_block.getDieArea()) == corners(die)
    check("later database keeps the outline", same, args.later)
    cells, macros, _ = cell_areas(later_db, later_block, scan_size=False)
    later = (cells + macros) / core_area
    print(f"later database {args.later}")
    print(f"cells without taps and fill {cells:.1f} um2, macros {macros:.1f} um2, utilization {100 * later:.2f}%"
          f" ({100 * (later - start):+.2f} points from the start)")

print(f"{len(failures)} outline checks failed" if failures else "all outline checks passed")
sys.exit(1 if failures else 0)
