#!/usr/bin/env bash
# ============================================================================
# run.sh: hub turnaround with the tiles and prefix macros
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/hub/turnaround"
columns=${COLUMNS:-3}
mkdir -p "$out"

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

python3 "$root/tests/turnaround/gen_columns.py" "$out/data" --columns "$columns" \
  || { echo "FAIL: column data not generated"; exit 1; }

sources=(
  "$root/rtl/stx_pkg.sv"
  "$root/rtl/stx_recip.sv"
  "$root/rtl/stx_icg.sv"
  "$root/rtl/stx_sram_prefix.sv"
  "$root/rtl/stx_tile_csa.sv"
  "$root/rtl/stx_tile_object.sv"
  "$root/rtl/stx_tile_state.sv"
  "$root/rtl/stx_tile_candidate.sv"
  "$root/rtl/stx_tile_min.sv"
  "$root/rtl/stx_tile.sv"
  "$root/rtl/stx_hub_min.sv"
  "$root/rtl/stx_hub_min4.sv"
  "$root/rtl/stx_hub_half.sv"
  "$root/rtl/stx_hub_trans.sv"
  "$root/rtl/stx_hub_issue.sv"
  "$root/rtl/stx_hub.sv"
  "$root/tb/macros/fakeram7_64x256.sv"
  "$root/tests/turnaround/icg_model.sv"
  "$root/tests/turnaround/turnaround_tb.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module turnaround_tb --Mdir "$out/obj" -o turnaround_tb \
  "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL: turnaround bench does not build"; exit 1; }

status=0
timeout 900 "$out/obj/turnaround_tb" +data="$out/data" +columns="$columns" > "$out/sim.log" 2>&1 || status=1
grep -E "^(ERROR|FIGURE|PASS|FAIL|column|early)" "$out/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^PASS turnaround" "$out/sim.log"; then
  echo "FAIL: turnaround"
  exit 1
fi
