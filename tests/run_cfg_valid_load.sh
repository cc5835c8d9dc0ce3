#!/usr/bin/env bash
# ============================================================================
# run_cfg_valid_load.sh
# Coefficient load sent by setting CFG_VALID
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
lanes=${LANES:-32}
build=${CFG_VALID_LOAD_BUILD:-$root/build/cfg_valid_load/lanes$lanes}
mkdir -p "$build"

# Package first, then every module and the macro models
sources=("$rtl/dumaguete_pkg.sv")
for file in "$rtl"/*.sv "$rtl"/macros/*.sv; do
  if [ "$file" != "$rtl/dumaguete_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=("$root/tb/dumaguete_ec_reference.sv" "$root/tests/cfg_valid_load/cfg_valid_load_tb.sv")

if ! verilator --binary --timing -Wno-fatal -j 4 -CFLAGS -O1 -GLANES="$lanes" \
     --top-module cfg_valid_load_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 10 '^%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "cfg_valid_load: FAIL"
  exit 1
fi
"$build/obj/Vcfg_valid_load_tb" | tee "$build/run.log" || true

# A run that ends without its verdict fails too
if grep -q '^FAIL' "$build/run.log" || ! grep -q '^PASS' "$build/run.log"; then
  echo "cfg_valid_load: FAIL"
  exit 1
fi
echo "cfg_valid_load: PASS"
