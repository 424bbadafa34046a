#!/usr/bin/env bash
# ============================================================================
# synth.sh: quick ASAP7 synthesis and timing of feeder, backtracker, writer
# ============================================================================
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
base="${UNITS_OUT:-$root/build/units}/synth"
lib="$FLOW_HOME/platforms/asap7/lib/NLDM"
mkdir -p "$base"

# Liberty files of the LVT SS corner, unpacked once
libs=()
for group in SIMPLE AO OA INVBUF; do
  file="$base/$group.lib"
  if [ ! -s "$file" ]; then
    zcat "$lib"/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz > "$file"
  fi
  libs+=("$file")
done
cp "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$base/SEQ.lib"
libs+=("$base/SEQ.lib")

liberty_args=""
for file in "${libs[@]}"; do
  liberty_args="$liberty_args -liberty $file"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use ICG* -dont_use SDF*"

declare -A sources
sources[stx_feeder]="$rtl/stx_pkg.sv $rtl/stx_feeder_buffer.sv $rtl/stx_feeder.sv"
sources[stx_backtrack]="$rtl/stx_pkg.sv $rtl/stx_backtrack.sv"
sources[stx_writer]="$rtl/stx_pkg.sv $rtl/stx_recip.sv $rtl/stx_writer.sv"

for unit in stx_feeder stx_backtrack stx_writer; do
  out="$base/$unit"
  mkdir -p "$out"

  cat > "$out/synth.ys" <<YS
read_slang ${sources[$unit]} --top $unit
synth -top $unit -flatten
dfflibmap -liberty $base/SEQ.lib $dont_use
abc -D 833 $liberty_args $dont_use
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
rename -wire t:DFF*
opt_clean -purge
tee -o $out/stat.txt stat $liberty_args
write_verilog -noattr $out/$unit.v
YS
  yosys -q -l "$out/yosys.log" "$out/synth.ys"

  # Inputs come from flops or macros (218 ps clock to data), outputs go to
  # flops or macro pins (50 ps setup). High-fanout nets are buffered before
  # timing because the mapped netlist has none.
  cat > "$out/sta.tcl" <<TCL
read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach file [list ${libs[*]}] { read_liberty \$file }
read_verilog $out/$unit.v
link_design $unit
create_clock -name comp_clk -period 833 [get_ports clk]
set_clock_uncertainty 25 [get_clocks comp_clk]
set inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_input_delay 220 -clock comp_clk \$inputs
set_output_delay 50 -clock comp_clk [all_outputs]
set_load 4 [all_outputs]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
source $FLOW_HOME/platforms/asap7/setRC.tcl
repair_design -pre_placement
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1 > $out/worst_reg.txt
report_checks -path_delay max -format full -digits 1 > $out/worst_any.txt
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 1 > $out/worst_ends.txt
report_design_area > $out/area.txt
TCL
  openroad -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1

  cells=$(awk '/cells$/ {print $1; exit} /Number of cells/ {print $NF; exit}' "$out/stat.txt")
  flops=$(awk '$3 ~ /^DFF/ {s += $1} END {print s + 0}' "$out/stat.txt")
  reg_slack=$(awk '/slack/ {print $1; exit}' "$out/worst_reg.txt")
  any_slack=$(awk '/slack/ {print $1; exit}' "$out/worst_any.txt")
  if [ -z "$cells" ] || [ -z "$reg_slack" ] || [ -z "$any_slack" ]; then
    echo "$unit: synthesis or timing report missing (see $out)"
    exit 1
  fi
  printf "%-14s cells %6s  flops %5s  reg-to-reg slack %7s ps  any-path slack %7s ps\n" \
    "$unit" "$cells" "$flops" "$reg_slack" "$any_slack"
done
