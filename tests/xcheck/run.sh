#!/bin/bash
set -u

DESIGN=${1:-design.json}
OUT=${XCHECK_OUT:-build/tb/xcheck}
LIMIT_SECONDS=300

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$DESIGN" ] || fail "$DESIGN not found"
mkdir -p "$OUT" || fail "cannot create $OUT"

# Design files, then the simulation models of the macros and clock gates
python3 - "$DESIGN" > "$OUT/files.txt" <<'EOF' || fail "cannot read the file lists of $DESIGN"
import json
import sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
EOF
MODELS=$(ls sim/*.sv sim/*.v 2>/dev/null)
[ -n "$MODELS" ] || fail "no simulation models in sim/"
while read -r name; do
  [ -f "$name" ] || fail "$name not found"
done < "$OUT/files.txt"

# RTL carries no timescale, so the bench's unit is set ahead of every file
echo '`timescale 1ns/1ps' > "$OUT/timescale.sv"

# BUILD
iverilog -g2012 -s cdlr_tb -o "$OUT/xcheck.vvp" "$OUT/timescale.sv" $MODELS $(cat "$OUT/files.txt") \
  > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; fail "iverilog could not build the bench"; }

# RUN
timeout "$LIMIT_SECONDS" vvp -n "$OUT/xcheck.vvp" +xcheck +period_ns=1.0 > "$OUT/run.log" 2>&1
status=$?
tail -5 "$OUT/run.log"
[ "$status" -eq 124 ] && fail "time-out after $LIMIT_SECONDS s"
[ "$status" -eq 0 ] || fail "vvp exit status $status"
grep -q "^ERROR\|^FATAL\|BENCH FAIL\|VVP ERROR" "$OUT/run.log" && fail "errors in $OUT/run.log"
last=$(grep -v '\$finish called' "$OUT/run.log" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "last line is '$last'"
echo "XCHECK PASS"
