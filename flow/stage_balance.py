"""Stage balance of the lane: each numbered stage's worst SS setup slack
against the block's worst path. Exit 0 when every stage lies within
LIMIT_PS of it, 1 when any stage lies outside, 2 when an input cannot be read.
"""
import re
import sys
from collections import defaultdict

LIMIT_PS = 150.0
ENDPOINT = re.compile(r"^(\S+)/D \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")
STAGE = re.compile(r"(?:^|[./])([sd])(\d\d)_")
UNIT = re.compile(r"^(u_[a-z0-9_]+)[./]")



def fail(message):
    print(f"stage balance: {message}", file=sys.stderr)
    sys.exit(2)


if len(sys.argv) != 3:
    fail("usage: stage_balance.py LANE_REPORT TIMING_REPORT")
lane_report, timing_report = sys.argv[1], sys.argv[2]
try:
    timing_lines = open(timing_report).read().splitlines()
    lane_lines = open(lane_report).read().splitlines()
except OSError as error:
    fail(str(error))

block_worst = None
for line in timing_lines:
    if line.startswith("setup_worst_slack_ss_ps"):
        try:
            block_worst = float(line.split()[1])
        except (IndexError, ValueError):
            fail(f"{timing_report}: unreadable line '{line}'")
if block_worst is None:
    fail(f"{timing_report}: no setup_worst_slack_ss_ps line")


def unit_and_local(register):
    """Unit instance and the register's name inside it: u_cdef, u_wiener, u_combine, lane, u_box_front."""
    if "u_box_front" in register:
        return "u_box_front", register.split("u_box_front", 1)[1].lstrip("./")
    if "u_lane" not in register:
        fail(f"{lane_report}: endpoint {register} lies in neither a lane nor the box front")
    local = register.split("u_lane", 1)[1]
    local = local[local.index("/") + 1:] if "/" in local else local.lstrip(".")
    match = UNIT.match(local)
    if match:
        return match.group(1), local[match.end():]
    return "lane", local


# STAGES
# A path belongs to the unit and stage of the register that it ends at. The
# stage is the number in the register's own name, sNN for arithmetic and dNN
# for plain delay registers, which are listed apart from the verdict.
stages = defaultdict(list)
delays = defaultdict(list)
unnumbered = []
for line in lane_lines:
    match = ENDPOINT.match(line)
    if not match:
        continue
    register, slack = match.group(1), float(match.group(4))
    unit, local = unit_and_local(register)
    found = STAGE.findall(local)
    if not found:
        unnumbered.append((slack, register))
    elif found[-1][0] == "d":
        delays[(unit, int(found[-1][1]))].append((slack, register))
    else:
        stages[(unit, int(found[-1][1]))].append((slack, register))
if not stages:
    fail(f"{lane_report}: no lane or box front register with a stage number")

print(f"block worst SS setup slack {block_worst:.1f} ps; a stage passes within {LIMIT_PS:.0f} ps of it")
print()
print(f"{'unit/stage':<16} {'regs':>6} {'worst ps':>9} {'gap ps':>7}  verdict   worst endpoint")
outside = 0
for unit, stage in sorted(stages):
    slack, register = min(stages[(unit, stage)])
    gap = slack - block_worst
    verdict = "within" if gap <= LIMIT_PS else "outside"
    outside += gap > LIMIT_PS
    print(f"{unit + '/s%02d' % stage:<16} {len(stages[(unit, stage)]):6d} {slack:9.1f} {gap:7.1f}  {verdict:8s}  {register}")
print()
for unit, stage in sorted(delays):
    slack, register = min(delays[(unit, stage)])
    print(f"{unit + '/d%02d' % stage:<16} {len(delays[(unit, stage)]):6d} {slack:9.1f} {slack - block_worst:7.1f}  delay     {register}")
if unnumbered:
    slack, register = min(unnumbered)
    print(f"{'other':<16} {len(unnumbered):6d} {slack:9.1f} {slack - block_worst:7.1f}  -         {register}")
print()
print(f"stages {len(stages)}, outside {outside}")
if outside:
    print(f"stage balance missed: {outside} of {len(stages)} stages lie more than {LIMIT_PS:.0f} ps from the worst path")
    sys.exit(1)
