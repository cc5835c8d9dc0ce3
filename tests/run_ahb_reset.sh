#!/usr/bin/env bash
# ============================================================================
# run_ahb_reset.sh
# AHB-Lite slave in and just after a fabric reset
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
lanes=${LANES:-32}
build=${AHB_RESET_BUILD:-$root/build/ahb_reset/lanes$lanes}
mkdir -p "$build"

# Package first, then every module and the macro models
sources=("$rtl/dumaguete_pkg.sv")
for file in "$rtl"/*.sv "$rtl"/macros/*.sv; do
  if [ "$file" != "$rtl/dumaguete_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=("$root/tb/ahb_master.sv" "$root/tests/ahb_reset/ahb_reset_tb.sv")

if ! verilator --binary --timing -Wno-fatal -j 4 -CFLAGS -O1 -GLANES="$lanes" \
     --top-module ahb_reset_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 10 '^%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "ahb_reset: FAIL"
  exit 1
fi
"$build/obj/Vahb_reset_tb" | tee "$build/run.log" || true

# A run that ends without its verdict fails too
if grep -q '^FAIL' "$build/run.log" || ! grep -q '^PASS' "$build/run.log"; then
  echo "ahb_reset: FAIL"
  exit 1
fi
echo "ahb_reset: PASS"
