#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh
# Scan shift simulation of a database's gate netlist
# ============================================================================
set -Eeuo pipefail

# Run as: tests/run_scan_shift.sh DATABASE WORK
# SCAN_SHIFT_NETLIST or SCAN_SHIFT_CHAINS, when set, is simulated in place of
# the netlist or chain description written from the database.

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${SCAN_SHIFT_THREADS:-4}
step_limit=${SCAN_SHIFT_STEP_LIMIT:-900}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}
trap 'fail "command at line $LINENO exited with status $?"' ERR

# Runs a step under the time limit, with its output in a log
step() {
  local name=$1 log=$2 status=0
  shift 2
  local start=$SECONDS
  timeout "$step_limit" "$@" >"$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    grep -m 10 -E '^%Error|^ERROR' "$log" || tail -n 20 "$log"
  fi
  if [ "$status" -eq 124 ]; then
    fail "$name timed out after $step_limit s"
  elif [ "$status" -ne 0 ]; then
    fail "$name exited with status $status (log $log)"
  fi
  echo "$name: $((SECONDS - start)) s"
}

if [ $# -ne 2 ]; then
  fail "usage: $0 DATABASE WORK"
fi
database=$1
work=$2
[ -f "$database" ] || fail "database $database is missing"
for tool in openroad yosys verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/models" "$work/generated" "$work"/*.log "$work/dumaguete_ec.v" "$work/chains.json" \
  "$work/obj/scan_shift"

# ----------------------------------------------------------------------------
# Chains and netlist
# ----------------------------------------------------------------------------

step "scan chains" "$work/scan_chains.log" \
  openroad -python -no_splash -exit "$root/flow/scripts/scan_chains.py" \
  --odb "$database" --netlist "$work/dumaguete_ec.v" --chains "$work/chains.json"
tail -n 1 "$work/scan_chains.log"

netlist=${SCAN_SHIFT_NETLIST:-$work/dumaguete_ec.v}
chains=${SCAN_SHIFT_CHAINS:-$work/chains.json}
[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -f "$chains" ] || fail "chain description $chains is missing"
[ "$netlist" = "$work/dumaguete_ec.v" ] || echo "netlist replaced by $netlist"
[ "$chains" = "$work/chains.json" ] || echo "chain description replaced by $chains"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functions of the slow-corner Liberty files. Yosys skips the clock gates,
# whose function is a state table, so these come from the project's model.
mkdir -p "$work/models"
script=""
for vt in LVT SLVT RVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    found=("$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    [ "${#found[@]}" -eq 1 ] && [ -f "${found[0]}" ] || fail "no single $group $vt SS Liberty file"
    script+="read_liberty -ignore_miss_func ${found[0]}; "
  done
done
step "cell models" "$work/cell_models.log" \
  yosys -q -p "${script}write_verilog -noattr $work/models/cells.v"

# Clock gates of other sizes and thresholds share the model of ICGx2_ASAP7_75t_L
{
  echo "// Clock gate models written by run_scan_shift.sh"
  for master in $(grep -oE '^ *ICG[A-Za-z0-9_]+' "$netlist" | sort -u || true); do
    [ "$master" = ICGx2_ASAP7_75t_L ] && continue
    echo "module $master (output GCLK, input ENA, input SE, input CLK);"
    echo "  ICGx2_ASAP7_75t_L model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
    echo "endmodule"
  done
} >"$work/models/clock_gates.v"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

step "parameters" "$work/parameters.log" \
  python3 "$root/tests/scan_shift/chain_parameters.py" "$chains" "$work/generated"
cat "$work/parameters.log"

# Dummy loads of the clock tree leave their outputs unconnected
step "build" "$work/build.log" \
  verilator --binary --timing -Wno-PINMISSING -j "$threads" --build-jobs "$threads" \
  --top-module scan_shift_tb --timescale 1ns/1ps -CFLAGS -O1 \
  -Mdir "$work/obj" -o scan_shift +incdir+"$work/generated" \
  "$work/models/cells.v" "$work/models/clock_gates.v" "$root"/rtl/macros/*.sv \
  "$netlist" "$root/tests/scan_shift/scan_shift_tb.sv"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

start=$SECONDS
status=0
timeout "$step_limit" "$work/obj/scan_shift" >"$work/simulation.log" 2>&1 || status=$?
grep -E '^chain ' "$work/simulation.log" || true
echo "simulation: $((SECONDS - start)) s"

if [ "$status" -eq 124 ]; then
  fail "simulation timed out after $step_limit s"
elif [ "$status" -ne 0 ]; then
  grep -E 'chains failed' "$work/simulation.log" || true
  fail "simulation exited with status $status (log $work/simulation.log)"
fi
expected=$(grep -oE 'CHAINS += [0-9]+' "$work/generated/scan_shift_chains.svh" | grep -oE '[0-9]+$')
clean=$(grep -cE '^chain +[0-9]+ .* mismatches +0$' "$work/simulation.log" || true)
if [ "$clean" -ne "$expected" ]; then
  fail "$clean of $expected chains shifted without a mismatch"
fi
grep -qx 'SCAN SHIFT PASS' "$work/simulation.log" || fail "no verdict from the testbench"
echo "SCAN SHIFT PASS"
