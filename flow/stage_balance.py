import re
import sys
from collections import defaultdict

LIMIT_PS = 150.0
ENDPOINT = re.compile(r"^(\S+)/D \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")
STAGE = re.compile(r"(?:^|[./])s(\d\d)_")

lane_report, timing_report = sys.argv[1], sys.argv[2]

block_worst = None
for line in open(timing_report):
    if line.startswith("setup_worst_slack_ss_ps"):
        block_worst = float(line.split()[1])
if block_worst is None:
    sys.exit(f"{timing_report}: no setup_worst_slack_ss_ps line")

# STAGES
# A path belongs to the stage of the register that it ends at, named by the
# stage number in the register's own name (after the lane instance).
stages = defaultdict(list)
unnumbered = []
for line in open(lane_report):
    match = ENDPOINT.match(line)
    if not match:
        continue
    register, slack = match.group(1), float(match.group(4))
    local = register.split("u_lane", 1)[1]
    stage = STAGE.findall(local)
    if stage:
        stages[int(stage[-1])].append((slack, register))
    else:
        unnumbered.append((slack, register))
if not stages:
    sys.exit(f"{lane_report}: no lane register with a stage number")

print(f"block worst SS setup slack {block_worst:.1f} ps; a stage passes within {LIMIT_PS:.0f} ps of it")
print()
print(f"{'stage':>5} {'regs':>6} {'worst ps':>9} {'gap ps':>7}  verdict   worst endpoint")
for stage in sorted(stages):
    slack, register = min(stages[stage])
    gap = slack - block_worst
    verdict = "within" if gap <= LIMIT_PS else "outside"
    print(f"  s{stage:02d} {len(stages[stage]):6d} {slack:9.1f} {gap:7.1f}  {verdict:8s}  {register}")
if unnumbered:
    slack, register = min(unnumbered)
    print(f"other {len(unnumbered):6d} {slack:9.1f} {slack - block_worst:7.1f}  -        {register}")
