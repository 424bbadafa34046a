#!/usr/bin/env bash
# ============================================================================
# run.sh: feeder, backtracker and writer unit testbenches
# ============================================================================
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
out="${UNITS_OUT:-$root/build/units}"
seed="${SEED:-1}"
units="${UNITS:-feeder backtrack writer}"

# A missing tool is a failure, never a skip.
for tool in verilator yosys python3 make timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$out"
if ! python3 "$here/gen_vectors.py" --out "$out/vectors" --seed "$seed"; then
  echo "run.sh: vector generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi

declare -A sources
sources[feeder]="$rtl/stx_pkg.sv $rtl/stx_feeder_buffer.sv $rtl/stx_feeder.sv $here/unit_sram.sv"
sources[backtrack]="$rtl/stx_pkg.sv $rtl/stx_backtrack.sv $here/unit_sram.sv"
sources[writer]="$rtl/stx_pkg.sv $rtl/stx_recip.sv $rtl/stx_writer.sv"

declare -A rtl_only
rtl_only[feeder]="$rtl/stx_pkg.sv $rtl/stx_feeder_buffer.sv $rtl/stx_feeder.sv"
rtl_only[backtrack]="$rtl/stx_pkg.sv $rtl/stx_backtrack.sv"
rtl_only[writer]="$rtl/stx_pkg.sv $rtl/stx_recip.sv $rtl/stx_writer.sv"

passed=0
failed=0
for unit in $units; do
  dir="$out/$unit"
  mkdir -p "$dir"
  ln -sfn ../vectors "$dir/vectors"

  # The unit must elaborate in the synthesis front end as well.
  if ! yosys -q -l "$dir/elab.log" -p "read_slang ${rtl_only[$unit]} --top stx_$unit; hierarchy -check -top stx_$unit" \
        > /dev/null 2>&1; then
    echo "tb_$unit: FAIL, stx_$unit does not elaborate in read_slang (see $dir/elab.log)"
    failed=$((failed + 1))
    continue
  fi

  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 2 -O1 -Wno-TIMESCALEMOD \
        --top-module "tb_$unit" -Mdir "$dir/obj" \
        ${sources[$unit]} "$here/tb_$unit.sv" > "$dir/build.log" 2>&1; then
    echo "tb_$unit: FAIL, build (see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi

  (cd "$dir" && timeout 300 "./obj/Vtb_$unit" "+verilator+seed+$seed") > "$dir/sim.log" 2>&1
  status=$?
  grep "^tb_$unit:" "$dir/sim.log" | head -20
  if [ "$status" -eq 0 ] && grep -q "^tb_$unit: PASS" "$dir/sim.log"; then
    passed=$((passed + 1))
  else
    echo "tb_$unit: FAIL, exit status $status (see $dir/sim.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
