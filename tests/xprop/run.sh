#!/usr/bin/env bash
# ============================================================================
# run.sh: builds and runs the four-state reset bench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${XPROP_BUILD:-build/checks/xprop}
rtl=${XPROP_RTL:-rtl}
netlist=${XPROP_NETLIST:-}
cells=${XPROP_CELLS:-}
seconds=${XPROP_TIMEOUT:-1800}

mkdir -p "$out"
rm -f "$out/xprop.vvp" "$out/compile.log" "$out/sim.log"

# ---- design sources
if [[ -n "$netlist" ]]; then
  if [[ -z "$cells" || ! -f "$cells" ]]; then
    echo "xprop: FAIL: no cell models for the netlist (XPROP_CELLS=$cells)"
    exit 1
  fi
  for file in $netlist; do
    if [[ ! -f "$file" ]]; then
      echo "xprop: FAIL: netlist $file is missing"
      exit 1
    fi
  done
  sources=("$cells" $netlist)
  echo "xprop: netlist $netlist"
else
  python3 tests/xprop/icarus_rtl.py "$rtl" "$out/rtl"
  sources=("$out/rtl/stx_pkg.sv")
  for file in "$out"/rtl/*.sv; do
    [[ "$file" == "$out/rtl/stx_pkg.sv" ]] || sources+=("$file")
  done
  sources+=(tests/tile/ICGx1_ASAP7_75t_L.sv)
  echo "xprop: RTL from $rtl"
fi

# ---- bench
if ! iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb \
      "${sources[@]}" tb/macros/*.sv tests/xprop/xprop_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20
  echo "xprop: FAIL: iverilog could not build the bench, see $out/compile.log"
  exit 1
fi

status=0
timeout "$seconds" vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"

# ---- verdict
if [[ $status -ne 0 ]]; then
  echo "xprop: FAIL: simulation ended with status $status"
  exit 1
fi
if [[ "$(grep -v '^\S*: \$finish called' "$out/sim.log" | tail -n 1)" != "XPROP PASS" ]]; then
  exit 1
fi
