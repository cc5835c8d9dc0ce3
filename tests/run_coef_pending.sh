#!/usr/bin/env bash
# ============================================================================
# run_coef_pending.sh
# REBUILD waiting for a pending coefficient set
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
lanes=${LANES:-32}
build=${COEF_PENDING_BUILD:-$root/build/coef_pending/lanes$lanes}
mkdir -p "$build"

# Package first, then every module and the macro models
sources=("$rtl/dumaguete_pkg.sv")
for file in "$rtl"/*.sv "$rtl"/macros/*.sv; do
  if [ "$file" != "$rtl/dumaguete_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=("$root/tb/dumaguete_ec_reference.sv" "$root/tb/ahb_master.sv" "$root/tests/coef_pending/coef_pending_tb.sv")

if ! verilator --binary --timing -Wno-fatal -j 4 -CFLAGS -O1 -GLANES="$lanes" \
     --top-module coef_pending_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 10 '^%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "coef_pending: FAIL"
  exit 1
fi
"$build/obj/Vcoef_pending_tb" | tee "$build/run.log" || true

# A run that ends without its verdict fails too
if grep -q '^FAIL' "$build/run.log" || ! grep -q '^PASS' "$build/run.log"; then
  echo "coef_pending: FAIL"
  exit 1
fi
echo "coef_pending: PASS"
