#!/usr/bin/env bash
# ============================================================================
# synth.sh: quick ASAP7 synthesis and timing of the hub
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/hub/synth"
lib="$FLOW_HOME/platforms/asap7/lib/NLDM"
mkdir -p "$out"

# Liberty files of the LVT SS corner, unpacked into the build folder
libs=()
for group in SIMPLE AO OA INVBUF; do
  zcat "$lib"/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz > "$out/$group.lib" 2>/dev/null \
    || zcat "$lib"/asap7sc7p5t_${group}_LVT_SS_nldm_220122.lib.gz > "$out/$group.lib"
  libs+=("$out/$group.lib")
done
cp "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$out/SEQ.lib"
libs+=("$out/SEQ.lib")

abc_libs=""
stat_libs=""
for file in "${libs[@]}"; do
  abc_libs="$abc_libs -liberty $file"
  stat_libs="$stat_libs -liberty $file"
done

printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$out/abc.constr"

cat > "$out/synth.ys" <<YS
read_slang $root/rtl/stx_pkg.sv $root/rtl/stx_hub_min.sv $root/rtl/stx_hub_min4.sv $root/rtl/stx_hub_half.sv \
  $root/rtl/stx_hub_trans.sv $root/rtl/stx_hub_issue.sv $root/rtl/stx_hub.sv --top stx_hub
synth -top stx_hub -flatten
dfflibmap -liberty $out/SEQ.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use ICG* -dont_use SDF*
abc -D 833 -script $FLOW_HOME/scripts/abc_speed.script -constr $out/abc.constr $abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use ICG* -dont_use SDF*
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
autoname
tee -o $out/stat.txt stat $stat_libs
write_verilog -noattr $out/stx_hub.v
YS

yosys -q -l "$out/yosys.log" "$out/synth.ys"

cat > "$out/sta.tcl" <<TCL
foreach file [list ${libs[*]}] { read_liberty \$file }
read_verilog $out/stx_hub.v
link_design stx_hub
create_clock -name comp_clk -period 833 [get_ports clk]
set_clock_uncertainty 25 [get_clocks comp_clk]
set_load 4 [all_outputs]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 3 > $out/worst_reg.txt
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -digits 3 > $out/worst_ends.txt
report_wns -digits 3 > $out/wns.txt
report_tns -digits 3 >> $out/wns.txt
TCL

sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1

grep -E "Number of cells|Chip area|DFF" "$out/stat.txt" | head -20
grep -E "slack|data arrival" "$out/worst_reg.txt"
cat "$out/wns.txt"
