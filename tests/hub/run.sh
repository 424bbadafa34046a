#!/usr/bin/env bash
# ============================================================================
# run.sh: build and run the hub unit bench
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/hub/unit"
mkdir -p "$out"

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module hub_tb --Mdir "$out/obj" -o hub_tb \
  "$root/rtl/stx_pkg.sv" \
  "$root/rtl/stx_hub_min.sv" \
  "$root/rtl/stx_hub_min4.sv" \
  "$root/rtl/stx_hub_half.sv" \
  "$root/rtl/stx_hub_trans.sv" \
  "$root/rtl/stx_hub_issue.sv" \
  "$root/rtl/stx_hub.sv" \
  "$root/tests/hub/hub_tb_pkg.sv" \
  "$root/tests/hub/hub_tile_model.sv" \
  "$root/tests/hub/hub_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL: hub unit bench does not build"; exit 1; }

# Tile latencies around the usual range and at the limit of the sum queue
status=0
for run in "1 3 10" "5 7 10" "9 33 6"; do
  set -- $run
  seed=$1
  latency=$2
  columns=$3
  if timeout 600 "$out/obj/hub_tb" +seed=$seed +latency=$latency +columns=$columns > "$out/run_$latency.log" 2>&1 \
     && grep -q "^PASS" "$out/run_$latency.log"; then
    grep "^PASS" "$out/run_$latency.log"
  else
    grep -E "ERROR|FAIL" "$out/run_$latency.log" | head -20
    echo "FAIL: hub unit bench, latency $latency"
    status=1
  fi
done
exit $status
