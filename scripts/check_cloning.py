import sys
from pathlib import Path

HEADER = ["register", "role", "fanout_before", "fanout_after", "slack_before_ps", "slack_after_ps", "worst_100"]
FIGURES = ["prm_registers", "prm_max_fanout", "prm_worst_slack_ps", "clone_below_ps", "worst_paths", "worst_slack_ps",
           "prm_in_worst_paths", "cloned_registers"]


def fail(message):
    print(f"FAIL cloning: {message}")
    sys.exit(1)


path = Path(sys.argv[1])
if not path.is_file():
    fail(f"{path} is missing")

figures = {}
rows = []
header_seen = False
for number, line in enumerate(path.read_text().splitlines(), 1):
    fields = line.split()
    if not fields:
        continue
    if fields == HEADER:
        header_seen = True
        continue
    if not header_seen and len(fields) == 2 and fields[0] in FIGURES:
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"line {number} has no number: {line}")
        continue
    if not header_seen or len(fields) != len(HEADER) or fields[1] not in ("original", "clone") \
            or fields[6] not in ("yes", "no"):
        fail(f"line {number} is not understood: {line}")
    try:
        rows.append((fields[0], fields[1], int(fields[2]), int(fields[3]), float(fields[4]), float(fields[5]),
                     fields[6] == "yes"))
    except ValueError:
        fail(f"line {number} has no number where one is due: {line}")

missing = [name for name in FIGURES if name not in figures]
if missing or not header_seen:
    fail(f"the report lacks {', '.join(missing) or 'its table header'}")
if figures["worst_paths"] < 100:
    fail(f"only {figures['worst_paths']:.0f} of the 100 worst SS paths were examined")

# GROUPS
# Each original is followed by its clones, and the fanout after cloning adds
# up to the fanout before.
groups = []
for row in rows:
    if row[1] == "original":
        groups.append([row])
    elif not groups:
        fail(f"clone {row[0]} comes before any original")
    else:
        groups[-1].append(row)
if len(groups) != figures["cloned_registers"]:
    fail(f"{len(groups)} cloned registers listed, the report says {figures['cloned_registers']:.0f}")
for group in groups:
    if len(group) < 2:
        fail(f"{group[0][0]} is listed without a clone")
    if sum(row[3] for row in group) != group[0][2]:
        fail(f"the fanout of {group[0][0]} and its clones does not add up to {group[0][2]}")

# WORST PATHS
# No prm_* register and no clone may start one of the 100 worst SS paths.
starting = [row[0] for row in rows if row[6]]
if starting:
    fail(f"{len(starting)} copies start one of the 100 worst SS paths: {', '.join(starting[:5])}")
if figures["prm_in_worst_paths"] > 0:
    fail(f"{figures['prm_in_worst_paths']:.0f} prm_* registers or clones start one of the 100 worst SS paths")

clones = sum(len(group) - 1 for group in groups)
print(f"PASS cloning: {len(groups)} of {figures['prm_registers']:.0f} prm_* registers cloned, {clones} clones, "
      f"none starts one of the 100 worst SS paths (worst {figures['worst_slack_ps']:.1f} ps)")
