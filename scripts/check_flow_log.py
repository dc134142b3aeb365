import re
import sys
from pathlib import Path

report_dir = Path(sys.argv[1])
failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


# CONSTRAINTS THAT MATCH NOTHING
log = (report_dir / "report.log").read_text()
unmatched = [line for line in log.splitlines()
             if re.search(r"\[WARNING STA-\d+\].*(not found|matches nothing|no match)", line)]
errors = [line for line in log.splitlines() if line.startswith("[ERROR") or line.startswith("Error:")]
check("SDC names match the design", not unmatched, "; ".join(unmatched[:5]))
check("report stage ran without errors", not errors, "; ".join(errors[:5]))

# UNCONSTRAINED ENDPOINTS
# Scan inputs stay open until the chains are stitched. Exactly those may show
# as unconstrained, and every other warning of check_setup fails.
counts = {}
for line in (report_dir / "flow_checks.rpt").read_text().splitlines():
    name, value = line.split()
    counts[name] = int(value)
open_scan_inputs = counts["open_scan_inputs"]
setup_lines = (report_dir / "check_setup.rpt").read_text().splitlines()
warnings = [line for line in setup_lines if line.startswith("Warning")]
unconstrained = [line.strip() for line in setup_lines if line.startswith("  ")]
scan_only = all(name.endswith("/SI") for name in unconstrained) and len(unconstrained) == open_scan_inputs
other = [line for line in warnings if "unconstrained endpoints" not in line]
check("no unconstrained endpoint but open scan inputs", scan_only and not other,
      f"{len(unconstrained)} listed, {open_scan_inputs} open scan inputs; " + "; ".join(other[:3]))

# SUPPLY
check("every supply pin on a net", counts["floating_supply_pins"] == 0, str(counts["floating_supply_pins"]))
for net in ("VDD", "VSS"):
    check(f"{net} grid in one piece", f"All shapes on net {net} are connected" in log)

print(f"{len(failures)} of the flow checks failed" if failures else "all flow checks passed")
sys.exit(1 if failures else 0)
