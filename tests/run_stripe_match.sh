#!/usr/bin/env bash
# ============================================================================
# run_stripe_match.sh
# Stripe match of the ingress on every address bit
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
lanes=${LANES:-32}
build=${STRIPE_MATCH_BUILD:-$root/build/stripe_match/lanes$lanes}
mkdir -p "$build"

# Package first, then every module and the macro models
sources=("$rtl/dumaguete_pkg.sv")
for file in "$rtl"/*.sv "$rtl"/macros/*.sv; do
  if [ "$file" != "$rtl/dumaguete_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=("$root/tb/dumaguete_ec_reference.sv" "$root/tb/ahb_master.sv" "$root/tests/stripe_match/stripe_match_tb.sv")

if ! verilator --binary --timing -Wno-fatal -j 4 -CFLAGS -O1 -GLANES="$lanes" \
     --top-module stripe_match_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 10 '^%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "stripe_match: FAIL"
  exit 1
fi
"$build/obj/Vstripe_match_tb" | tee "$build/run.log" || true

# A run that ends without its verdict fails too
if grep -q '^FAIL' "$build/run.log" || ! grep -q '^PASS' "$build/run.log"; then
  echo "stripe_match: FAIL"
  exit 1
fi
echo "stripe_match: PASS"
