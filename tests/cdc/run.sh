#!/usr/bin/env bash
# ============================================================================
# run.sh: crossing, register and memory unit tests
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

# Sources can be pointed elsewhere, to run the tests on a modified copy
rtl=${RTL_DIR:-$root/rtl}
macros=${MACRO_DIR:-$root/tb/macros}
out=${BUILD_DIR:-$root/build/cdc}
limit=600

failed=0
passed=0

fail() {
  echo "FAILED: $1"
  failed=$((failed + 1))
}

pass() {
  echo "passed: $1"
  passed=$((passed + 1))
}

# ---- tools -----------------------------------------------------------------
for tool in verilator yosys timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ]; then
  echo "missing ASAP7 platform under FLOW_HOME"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$out"

units="stx_sync stx_rst_sync stx_regs stx_ahb stx_queue stx_sram_prefix stx_sram_bt stx_sram_ground stx_sram_queue"
rtl_files="$rtl/stx_pkg.sv $rtl/stx_sync.sv $rtl/stx_rst_sync.sv $rtl/stx_regs.sv $rtl/stx_ahb.sv
           $rtl/stx_queue.sv $rtl/stx_sram_prefix.sv $rtl/stx_sram_bt.sv $rtl/stx_sram_ground.sv
           $rtl/stx_sram_queue.sv"
macro_files="$macros/fakeram7_64x256.sv $macros/fakeram_256x128.sv $macros/fakeram7_256x32.sv
             $macros/fakeregfile_64x64.sv"

# ---- lint ------------------------------------------------------------------
for unit in $units; do
  if timeout $limit verilator --lint-only -Wall --timing "$here/lint.vlt" --top-module "$unit" \
       $rtl_files $macro_files > "$out/lint_$unit.log" 2>&1; then
    pass "lint $unit"
  else
    cat "$out/lint_$unit.log"
    fail "lint $unit"
  fi
done

# ---- testbenches -----------------------------------------------------------
tb_flags="--binary --timing -j 2 -Wno-lint -Wno-style -Wno-TIMESCALEMOD --sched-zero-delay"

build() {
  local bench=$1
  shift
  rm -rf "$out/$bench"
  if timeout $limit verilator $tb_flags --Mdir "$out/$bench" -o "$bench" --top-module "$bench" \
       "$@" "$here/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    return 0
  fi
  cat "$out/$bench.build.log"
  fail "build $bench"
  return 1
}

simulate() {
  local bench=$1
  local name=$2
  shift 2
  local log="$out/$bench.$name.log"
  timeout $limit "$out/$bench/$bench" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log"; then
    grep -E "^(queue|bridge):" "$log"
    pass "$bench $name"
  else
    grep -E "FAIL|Error|Fatal" "$log" | head -20
    [ $status -eq 124 ] && echo "time-out after $limit s"
    fail "$bench $name"
  fi
}

if build tb_units $rtl/stx_sync.sv $rtl/stx_rst_sync.sv $rtl/stx_sram_*.sv $macro_files; then
  simulate tb_units default
fi

if build tb_queue $rtl/stx_sync.sv $rtl/stx_rst_sync.sv $rtl/stx_queue.sv $rtl/stx_sram_queue.sv \
     $macros/fakeregfile_64x64.sv; then
  simulate tb_queue phase300 +phase=300 +seed=1
  simulate tb_queue phase1100 +phase=1100 +seed=7
  simulate tb_queue drift +phase=17 +fab_period=1667 +seed=3
fi

if build tb_bridge $rtl/stx_pkg.sv $rtl/stx_sync.sv $rtl/stx_rst_sync.sv $rtl/stx_ahb.sv $rtl/stx_regs.sv; then
  simulate tb_bridge phase300 +phase=300 +seed=1
  simulate tb_bridge phase1100 +phase=1100 +seed=7
  simulate tb_bridge drift +phase=17 +fab_period=1667 +seed=3
fi

# ---- synthesis -------------------------------------------------------------
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
cells="-liberty $lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
       -liberty $lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
       -liberty $lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz
       -liberty $lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
       -liberty $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
mkdir -p "$out/synth"
summary="$out/synth/cells.txt"
printf "%-18s %8s %8s %8s\n" "unit" "cells" "flops" "macros" > "$summary"
for unit in $units; do
  script="$out/synth/$unit.ys"
  {
    for macro in fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64; do
      echo "read_liberty -lib $lib/$macro.lib"
    done
    echo "read_slang $(echo $rtl_files) --top $unit"
    echo "hierarchy -check -top $unit"
    echo "synth -top $unit -flatten"
    echo "dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $dont_use"
    echo "abc $(echo $cells) $dont_use"
    echo "opt_clean"
    echo "tee -o $out/synth/$unit.stat stat"
  } > "$script"
  if timeout $limit yosys -q -s "$script" > "$out/synth/$unit.log" 2>&1; then
    total=$(awk '/ cells$/ {print $1; exit}' "$out/synth/$unit.stat")
    flops=$(awk '/DFF|DHL|DLL|ASYNC/ {n += $1} END {print n + 0}' "$out/synth/$unit.stat")
    memories=$(awk '/fakeram|fakeregfile/ {n += $1} END {print n + 0}' "$out/synth/$unit.stat")
    if [ -n "$total" ]; then
      printf "%-18s %8s %8s %8s\n" "$unit" "$total" "$flops" "$memories" >> "$summary"
      pass "synthesis $unit"
    else
      fail "synthesis $unit (no cell count)"
    fi
  else
    tail -20 "$out/synth/$unit.log"
    fail "synthesis $unit"
  fi
done
cat "$summary"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
