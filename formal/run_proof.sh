#!/usr/bin/env bash
# ============================================================================
# run_proof.sh
# Runs the S0 interlock proof and checks every property
# ============================================================================
#
# Usage: formal/run_proof.sh [out folder] [RTL folder]
# The RTL folder can also be given in RTL_DIR. Defaults: build/formal, rtl.

set -u

cd "$(dirname "$0")/.."

out=${1:-build/formal}
rtl=${2:-${RTL_DIR:-rtl}}
limit=900
work=$out/s0_interlocks
log=$out/s0_interlocks.log

verdict() {
  echo "s0_interlocks: $1"
  exit "$2"
}

# Inputs
if [ ! -f "$rtl/dumaguete_tracker.sv" ]; then
  verdict "ERROR (no RTL in $rtl)" 2
fi

RTL_DIR=$(cd "$rtl" && pwd)
export RTL_DIR

mkdir -p "$out" || verdict "ERROR (cannot create $out)" 2

# Proof
timeout "$limit" sby -f -d "$work" formal/s0_interlocks.sby > "$log" 2>&1
status=$?

if [ "$status" -eq 124 ]; then
  verdict "TIMEOUT after $limit s (log $log)" 3
fi

# Job verdict
if [ ! -r "$work/status" ] || [ ! -r "$work/logfile.txt" ]; then
  verdict "ERROR (no readable SBY status or log in $work, sby exit $status)" 2
fi

job=$(awk 'NR == 1 { print $1 }' "$work/status")

# Property table: one row per assertion, with its status and trace
table=$(sby --statusfmt csv "$work" 2> /dev/null | awk -F, 'NR > 1 && $7 == "ASSERT"')
total=$(printf '%s\n' "$table" | grep -c ',ASSERT,')
proved=$(printf '%s\n' "$table" | grep -c ',ASSERT,PASS,')
failed=$(printf '%s\n' "$table" | awk -F, '$8 == "FAIL" { sub(/.*\./, "", $5); printf "%s ", $5 }')

# A counterexample's length is the last step of its trace
steps=""
for trace in "$work"/engine_*/trace.yw; do
  if [ -r "$trace" ]; then
    steps=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["steps"]))' "$trace" 2> /dev/null)
  fi
done

if [ "$status" -ne 0 ] || [ "$job" != PASS ] || ! grep -q 'DONE (PASS, rc=0)' "$work/logfile.txt"; then
  detail="sby exit $status"
  if [ -n "$failed" ]; then
    detail="$detail, failed: ${failed% }"
  fi
  if [ -n "$steps" ]; then
    detail="$detail, counterexample of $steps cycles"
  fi
  verdict "${job:-ERROR} ($detail, log $work/logfile.txt)" 1
fi

# Every interlock and helper must be proved, not just the job
for name in c1_request c1b_request_advance c2_return; do
  if ! printf '%s\n' "$table" | grep -q "\.$name,.*,ASSERT,PASS,"; then
    verdict "FAIL ($name not proved)" 1
  fi
done

if [ "$total" -eq 0 ] || [ "$proved" -ne "$total" ]; then
  verdict "FAIL ($proved of $total properties proved)" 1
fi

verdict "PASS ($proved of $total properties proved by k-induction, RTL $rtl)" 0
