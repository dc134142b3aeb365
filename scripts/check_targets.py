import argparse
import re
import sys

import odb

COLUMNS = [["u_band_y0"], ["u_band_y1"], ["u_band_u"], ["u_band_v"], ["u_intr0", "u_intr1"], ["u_prm", "u_bnd"]]
MASTERS = {"fakeram_256x128": 4, "fakeram_256x64": 3, "fakeram7_128x64": 1}
SIDES = [("lnk_*", "west"), ("axi_*", "east"), ("tdn_*", "south"), ("apb_*", "south"), ("irq", "south"),
         ("scan_*", "south"), ("clk", "south"), ("pclk", "south"), ("rst_n", "south"), ("presetn", "south")]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"cannot read {path}")
    return db.getChip().getBlock()


def side_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--start", required=True, help="database after the scan swap")
parser.add_argument("--placed", required=True, help="placed database")
args = parser.parse_args()

# FLOW SETTINGS
settings = read_settings(args.settings)
check("setting core_utilization", settings["core_utilization"] == ["0.53"], " ".join(settings["core_utilization"]))
check("setting core_aspect", settings["core_aspect"] == ["1.6"], " ".join(settings["core_aspect"]))
check("setting macro_orientation", settings["macro_orientation"] == ["R180"], " ".join(settings["macro_orientation"]))
signal_layers = settings["signal_layers"]
check("setting signal layers within M1-M7",
      all(layer in LAYER_ORDER[:7] for layer in signal_layers), "-".join(signal_layers))
check("setting supply layers M8 M9", settings["supply_layers"] == ["M8", "M9"] and settings["supply_pin_layer"] == ["M9"],
      " ".join(settings["supply_layers"]))

# START UTILIZATION AND SCAN SWAP
start = load(args.start)
dbu = start.getDbUnitsPerMicron()
core = start.getCoreArea()
core_area = core.dx() * core.dy()
cell_area = 0
flops = {}
scan_enable = start.findBTerm("scan_en").getNet()
off_enable = 0
for inst in start.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    cell_area += master.getWidth() * master.getHeight()
    name = master.getName()
    if name.startswith(("DFF", "SDF")):
        flops[name] = flops.get(name, 0) + 1
    if name.startswith("SDF") and inst.findITerm("SE").getNet() != scan_enable:
        off_enable += 1
utilization = cell_area / core_area
check("start utilization 53%", abs(utilization - 0.53) <= 0.01, f"{utilization:.3f}")
scan_flops = sum(count for name, count in flops.items() if name.startswith("SDF"))
check("scan flops only", scan_flops > 0 and scan_flops == sum(flops.values()), str(flops))
check("scan enable on every scan flop", off_enable == 0, f"{off_enable} elsewhere")

# OUTLINE
block = load(args.placed)
die = block.getDieArea()
core = block.getCoreArea()
check("core aspect 1.6", abs(core.dx() / core.dy() - 1.6) <= 0.008, f"{core.dx() / core.dy():.4f}")
check("die aspect 1.6", abs(die.dx() / die.dy() - 1.6) <= 0.008, f"{die.dx() / die.dy():.4f}")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
counts = {}
for inst in macros:
    counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
check("macro masters", counts == MASTERS, str(counts))
by_unit = {}
for inst in macros:
    unit = inst.getName().split(".")[0]
    by_unit[unit] = inst
for inst in macros:
    box = inst.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    on_site = (box.xMin() - core.xMin()) % round(0.054 * dbu) == 0
    check(f"macro {inst.getName()} R180, fixed, inside the core, on the site grid",
          inst.getOrient() == "R180" and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
          and inside and on_site, f"{inst.getOrient()} {inst.getPlacementStatus()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")
m4_grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4"))
m4_origin, _, m4_pitch = m4_grid.getGridPatternY(0)
off_track = []
for inst in macros:
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        if ((box.yMin() + box.yMax()) // 2 - m4_origin) % m4_pitch:
            off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("macro signal pins centred on M4 tracks", not off_track, f"{len(off_track)} off track, first {off_track[:3]}")
overlaps = [(a.getName(), b.getName()) for index, a in enumerate(macros) for b in macros[index + 1:]
            if a.getBBox().xMin() < b.getBBox().xMax() and b.getBBox().xMin() < a.getBBox().xMax()
            and a.getBBox().yMin() < b.getBBox().yMax() and b.getBBox().yMin() < a.getBBox().yMax()]
check("macros do not overlap", not overlaps, str(overlaps))

halo = round(float(settings["macro_halo"][0]) * dbu)
channel = float(settings["macro_channel"][0])
stack_gap = round(float(settings["macro_stack_gap"][0]) * dbu)
previous_east = None
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for index, column in enumerate(COLUMNS):
    insts = [by_unit.get(unit) for unit in column]
    if None in insts:
        check(f"column {'/'.join(column)} present", False)
        continue
    boxes = [inst.getBBox() for inst in insts]
    gaps = [boxes[i].yMin() - boxes[i + 1].yMax() for i in range(len(boxes) - 1)]
    stacked = all(stack_gap <= gap < stack_gap + m4_pitch for gap in gaps)
    north = core.yMax() - m4_pitch < boxes[0].yMax() <= core.yMax()
    check(f"column {'/'.join(column)} within one M4 track of the north edge and stacked macro_stack_gap apart", north and stacked,
          f"top {boxes[0].yMax() / dbu:.3f} um")
    west = min(box.xMin() for box in boxes)
    east = max(box.xMax() for box in boxes)
    south = min(box.yMin() for box in boxes)
    if previous_east is None:
        offset = (west - core.xMin()) / dbu
        check("macro row starts 12 um from the west core edge", abs(offset - 12.0) <= 0.5, f"{offset:.3f} um")
    else:
        gap = (west - previous_east) / dbu
        check(f"channel west of {column[0]} about {channel:g} um", abs(gap - channel) <= 0.5, f"{gap:.3f} um")
    previous_east = east
    channel_keepout = any(box.xMin() <= east and box.xMax() >= east + round((channel - 0.5) * dbu)
                          and box.yMax() >= core.yMax() and box.yMin() <= south for box in blockages)
    south_keepout = any(box.yMax() >= south and box.yMin() < south and box.xMin() <= west and box.xMax() >= east
                        for box in blockages)
    check(f"keep-outs east of and below {column[0]}", channel_keepout and south_keepout)

rows_in_halo = 0
for row in block.getRows():
    row_box = row.getBBox()
    for inst in macros:
        box = inst.getBBox()
        if (row_box.xMin() < box.xMax() + halo and box.xMin() - halo < row_box.xMax()
                and row_box.yMin() < box.yMax() + halo and box.yMin() - halo < row_box.yMax()):
            rows_in_halo += 1
check("no rows within the macro halos", rows_in_halo == 0, f"{rows_in_halo} rows")

# PINS
south_x = {}
wrong_side = []
high_pins = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        wrong_side.append(f"{name} unplaced")
        continue
    side = side_of(boxes[0], die)
    expected = next((wanted for pattern, wanted in SIDES if glob_match(pattern, name)), None)
    if side != expected:
        wrong_side.append(f"{name} {side}")
    if side == "south":
        south_x[name] = boxes[0].xMin()
    if LAYER_ORDER.index(boxes[0].getTechLayer().getName()) > 6:
        high_pins.append(name)
check("pins on their sides", not wrong_side, ", ".join(wrong_side[:10]))
check("clk is the westmost south pin", bool(south_x) and min(south_x, key=south_x.get) == "clk")
check("signal pins on M7 or below", not high_pins, ", ".join(high_pins[:10]))
scan_ports = [f"scan_{kind}[{chain}]" for kind in ("in", "out") for chain in range(16)] + ["scan_en"]
port_names = {bterm.getName().replace("\\", "") for bterm in block.getBTerms()}
missing = [name for name in scan_ports if name not in port_names]
check("scan ports: 16 chains and the enable", not missing, ", ".join(missing))

# SUPPLY
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    layers = set()
    if net is not None:
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None:
                    layers.add(layer.getName())
    pin_layers = {box.getTechLayer().getName() for bpin in block.findBTerm(net_name).getBPins()
                  for box in bpin.getBoxes()} if block.findBTerm(net_name) else set()
    check(f"{net_name} mesh on M8 and M9 with pins on M9",
          {"M8", "M9"} <= layers and pin_layers == {"M9"}, f"wires {sorted(layers)}, pins {sorted(pin_layers)}")
signal_high = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in ("M8", "M9"):
                signal_high.append(net.getName())
check("no signal wiring on M8 or M9", not signal_high, ", ".join(signal_high[:10]))

# THRESHOLD VOLTAGE
# SLVT is bounded at 28% of the cells, taps and end caps aside.
cells = [inst.getMaster().getName() for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP")]
slvt = sum(1 for name in cells if name.endswith("_ASAP7_75t_SL"))
check("SLVT at most 28% of cells", slvt <= 0.28 * len(cells), f"{slvt} of {len(cells)}")

# PLACED SCAN FLOPS
placed_flops = {}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith(("DFF", "SDF")):
        placed_flops[name] = placed_flops.get(name, 0) + 1
placed_scan = sum(count for name, count in placed_flops.items() if name.startswith("SDF"))
check("placed scan flops", placed_scan == scan_flops and placed_scan == sum(placed_flops.values()), str(placed_flops))

print(f"{len(failures)} of the target checks failed" if failures else "all target checks passed")
sys.exit(1 if failures else 0)
