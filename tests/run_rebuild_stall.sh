#!/usr/bin/env bash
# ============================================================================
# run_rebuild_stall.sh
# Rebuild latency behind a stalled UPDATE seed
# ============================================================================
set -euo pipefail

# The sign-off bench holds at most twelve runs, and every run must pass for
# its mutants, so this directed run of the bench is kept outside it. It
# fails when the case of specification section 9.3 takes more than nine
# cycles.

root=$(cd "$(dirname "$0")/.." && pwd)
build=${REBUILD_STALL_BUILD:-$root/build/rebuild_stall}
design=${DESIGN_JSON:-design.json}
mkdir -p "$build"
cd "$root"

mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + sorted(__import__("glob").glob("rtl/macros/*.sv")) + design["bench"]["files"]:
    print(name)
' "$design")

verilator --binary --timing -Wno-fatal -j 2 -CFLAGS -O0 "${sources[@]}" \
  --top-module dumaguete_ec_tb -Mdir "$build/obj" > "$build/build.log" 2>&1
"$build/obj/Vdumaguete_ec_tb" +test=rebuild_stall +period_ns=0.833 | tee "$build/run.log"

# A run that ends without its verdict fails too
if grep -q 'BENCH FAIL' "$build/run.log" || ! grep -q '^BENCH PASS' "$build/run.log"; then
  echo "rebuild_stall: FAIL"
  exit 1
fi
echo "rebuild_stall: PASS"
