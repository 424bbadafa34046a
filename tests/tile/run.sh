#!/usr/bin/env bash
# ============================================================================
# run.sh: builds and runs the tile testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TILE_BUILD:-$root/build/tile/sim}
seed=${SEED:-1}
rtl=${TILE_RTL:-$root/rtl}

mkdir -p "$out"
rm -f "$out/vectors.hex" "$out/sim.log"

# ---- vectors from the reference model ----------------------------------------
python3 "$root/tests/tile/gen_vectors.py" "$out/vectors.hex" --seed "$seed"

# ---- testbench ----------------------------------------------------------------
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_stx_tile -Mdir "$out/obj" -o tb_stx_tile \
  "$rtl/stx_pkg.sv" \
  "$rtl/stx_recip.sv" \
  "$rtl/stx_icg.sv" \
  "$rtl/stx_tile_csa.sv" \
  "$rtl/stx_tile_object.sv" \
  "$rtl/stx_tile_state.sv" \
  "$rtl/stx_tile_candidate.sv" \
  "$rtl/stx_tile_min.sv" \
  "$rtl/stx_tile.sv" \
  "$root/tests/tile/ICGx1_ASAP7_75t_L.sv" \
  "$root/tests/tile/tb_stx_tile.sv" > "$out/build.log"

timeout 600 "$out/obj/tb_stx_tile" +vectors="$out/vectors.hex" | tee "$out/sim.log"

# ---- verdict ------------------------------------------------------------------
grep -Eq '^tile: [1-9][0-9]* passed, 0 failed$' "$out/sim.log"
