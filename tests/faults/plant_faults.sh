#!/usr/bin/env bash
set -euo pipefail

source_dir=${1:-build/flow}
faults_dir=${2:-/var/cache/mfec-build/faults}
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
python=${PYTHON_EXE:-python3}

fail() {
  echo "plant faults: FAIL: $*" >&2
  exit 1
}

# CLEAN INPUTS
inputs="results/1_synth.v results/3_4_place_detail.odb results/6_final.odb results/6_final.v results/6_final.gds
  reports/scan_chains.txt rules/reserved.tcl rules/tracks.tcl rules/padding.tcl rules/layers.tcl"
for file in $inputs; do
  [ -f "$source_dir/$file" ] || fail "no $source_dir/$file"
done

# The inputs must come from one run of the flow, in its order
older() {
  [ "$source_dir/$1" -ot "$source_dir/$2" ] || fail "$source_dir/$1 is not older than $2, so the results are from different runs"
}
older results/1_synth.v results/3_4_place_detail.odb
older reports/scan_chains.txt results/6_final.odb
older results/3_4_place_detail.odb results/6_final.odb
older results/3_4_place_detail.odb results/6_final.v
older results/6_final.odb results/6_final.gds

# Each case folder is laid out like the flow's, with its own copy of the rule files
prepare() {
  rm -rf "${faults_dir:?}/$1"
  mkdir -p "$faults_dir/$1/results" "$faults_dir/$1/reports" "$faults_dir/$1/rules"
  cp "$source_dir"/rules/*.tcl "$faults_dir/$1/rules/"
}

clean=$faults_dir/clean
prepare clean
for file in $inputs; do
  cp "$source_dir/$file" "$clean/$file"
done
echo "plant faults: clean copy of $source_dir in $clean"

# DATABASE FAULTS
export FLOW_RESULTS=$clean/results FLOW_REPORTS=$clean/reports FLOW_RULES=$clean/rules
plant_odb() {
  local case=$1 fault=$2 input=$3
  prepare "$case"
  FAULT=$fault FAULT_DB=$clean/results/$input FAULT_OUT=$faults_dir/$case/results/$input FAULT_EXPECT=$faults_dir/$case/expect.txt \
    openroad -no_init -threads 4 -exit "$here/plant_odb.tcl" > "$faults_dir/$case/plant.log" 2>&1 \
    || { tail -n 20 "$faults_dir/$case/plant.log"; fail "$case: cannot plant $fault"; }
  grep "^planted" "$faults_dir/$case/plant.log"
}
plant_odb compliance_rule1 reserved_wire 6_final.odb
plant_odb compliance_rule2 topmetal2 6_final.odb
plant_odb compliance_rule3 trunk_metal2 6_final.odb
plant_odb compliance_rule4 padding 6_final.odb
plant_odb floorplan_macro macro 3_4_place_detail.odb
plant_odb floorplan_pin pin_side 3_4_place_detail.odb
plant_odb pin_moved pin_moved 6_final.odb

# NETLIST FAULTS
prepare scan_chain
cp "$clean/reports/scan_chains.txt" "$faults_dir/scan_chain/reports/"
python3 "$here/plant_netlist.py" --netlist "$clean/results/6_final.v" --out "$faults_dir/scan_chain/results/6_final.v" \
  --chains "$clean/reports/scan_chains.txt" --chain 2 --pin SCD --value "1'b0" \
  --expect "$faults_dir/scan_chain/expect.txt" --expect-line "SCAN FAIL" --expect-line "scan-sim: FAIL"

# Chain 3 ends on an enable register whose RESET_B is tied high
prepare xprop_final
python3 "$here/plant_netlist.py" --netlist "$clean/results/6_final.v" --out "$faults_dir/xprop_final/results/6_final.v" \
  --chains "$clean/reports/scan_chains.txt" --chain 3 --end-without-reset \
  --expect "$faults_dir/xprop_final/expect.txt" --expect-line "final: XPROP FAIL: scan_out[3] is " --expect-line "xprop-sim: FAIL: final"

prepare xprop_synth
python3 "$here/plant_netlist.py" --netlist "$clean/results/1_synth.v" --out "$faults_dir/xprop_synth/results/1_synth.v" \
  --instance 'fill_byte[2]$_DFFE_PN0P_' --pin RESET_B --value "1'b1" \
  --expect "$faults_dir/xprop_synth/expect.txt" --expect-line "synth: XPROP FAIL: " --expect-line "xprop-sim: FAIL: synth"

# RTL FAULTS
# The FILL register loses its reset in a copy of the RTL
prepare xprop_rtl
cp "$clean/results/1_synth.v" "$faults_dir/xprop_rtl/results/"
mkdir -p "$faults_dir/xprop_rtl/rtl"
cp "$repository"/rtl/*.sv "$faults_dir/xprop_rtl/rtl/"
csr=$faults_dir/xprop_rtl/rtl/csr.sv
[ "$(grep -c "cfg_fill <= 8'h00;" "$csr")" -eq 1 ] || fail "xprop_rtl: no single reset of cfg_fill in $csr"
sed -i "/cfg_fill <= 8'h00;/d" "$csr"
printf '%s\n' "rtl: XPROP FAIL: " "xprop-sim: FAIL: rtl" > "$faults_dir/xprop_rtl/expect.txt"
echo "planted the removal of cfg_fill's reset in $csr"

# The same copy in the proc form alone
prepare xprop_rtl_proc
cp -r "$faults_dir/xprop_rtl/rtl" "$faults_dir/xprop_rtl_proc/"
printf '%s\n' "rtl_proc: XPROP FAIL: " "xprop-sim: FAIL: rtl_proc" > "$faults_dir/xprop_rtl_proc/expect.txt"
echo "planted the removal of cfg_fill's reset in $faults_dir/xprop_rtl_proc/rtl/csr.sv"

# The ingress FIFO's head_valid loses its reset and, with no word arriving, stays unknown for
# the whole run. Only the proc form shows it, because in the RTL every if on the unknown head_pop
# takes its else branch and the gearbox goes on sending known fill words.
prepare xprop_proc
mkdir -p "$faults_dir/xprop_proc/rtl"
cp "$repository"/rtl/*.sv "$faults_dir/xprop_proc/rtl/"
fifo=$faults_dir/xprop_proc/rtl/ingress_fifo.sv
[ "$(grep -cx "      head_valid <= 1'b0;" "$fifo")" -eq 1 ] || fail "xprop_proc: no single reset of head_valid in $fifo"
sed -i "/^      head_valid <= 1'b0;\$/d" "$fifo"
printf '%s\n' "rtl_proc: XPROP FAIL: " "xprop-sim: FAIL: rtl_proc" > "$faults_dir/xprop_proc/expect.txt"
echo "planted the removal of head_valid's reset in $fifo"

# GDS FAULTS
for fault in spacing short; do
  prepare "reserved_drc_$fault"
  "$python" "$here/plant_gds.py" --gds "$clean/results/6_final.gds" --reserved "$clean/rules/reserved.tcl" --fault $fault \
    --out "$faults_dir/reserved_drc_$fault/results/6_final.gds" --expect "$faults_dir/reserved_drc_$fault/expect.txt"
done

# VIEW FAULTS
# Each case holds links to the clean views with one file replaced by its faulted copy, and a
# link to the routed database that the timing parts of the check read
views_dir=${3:-build/views}
for file in mfec.lef mfec.gds mfec.spef mfec_physical.v mfec_func.sdc mfec_shift.sdc mfec_func_slow_early.lib; do
  [ -f "$views_dir/$file" ] || fail "no $views_dir/$file (run make views)"
done
views_dir=$(cd "$views_dir" && pwd)
views_case() {
  local case=$1 view
  prepare "$case"
  mkdir -p "$faults_dir/$case/views"
  for view in "$views_dir"/mfec*; do
    if [ -f "$view" ]; then
      ln -s "$view" "$faults_dir/$case/views/"
    fi
  done
  ln -s "$clean/results/6_final.odb" "$faults_dir/$case/results/6_final.odb"
}
views_case views_clean

for fault in lef_track lef_pin lef_pin_moved gds_metal5 gds_topmetal2; do
  file=mfec.gds
  [ "${fault%%_*}" = lef ] && file=mfec.lef
  views_case "views_$fault"
  rm "$faults_dir/views_$fault/views/$file"
  "$python" "$here/plant_views.py" --fault $fault --input "$views_dir/$file" --rules "$clean/rules" \
    --out "$faults_dir/views_$fault/views/$file" --expect "$faults_dir/views_$fault/expect.txt"
done

# One output budget of the delivered SDC is 50 ps larger
views_case views_sdc_budget
sdc=$faults_dir/views_sdc_budget/views/mfec_func.sdc
rm "$sdc"
budget='set_output_delay {*}$clk_outside -max 2.7 $phy'
[ "$(grep -cxF -- "$budget" "$views_dir/mfec_func.sdc")" -eq 1 ] || fail "views_sdc_budget: no single PHY output budget in $views_dir/mfec_func.sdc"
sed 's/^set_output_delay {\*}$clk_outside -max 2\.7 $phy$/set_output_delay {*}$clk_outside -max 2.75 $phy/' "$views_dir/mfec_func.sdc" > "$sdc"
cmp -s "$sdc" "$views_dir/mfec_func.sdc" && fail "views_sdc_budget: the budget was not changed"
printf '%s\n' "sdc func slow: phy_data[0] setup slack" "sdc func slow: FAIL" "sdc func fast: FAIL" "views check: FAIL of sdc only" \
  > "$faults_dir/views_sdc_budget/expect.txt"
echo "planted a PHY output budget of 2.75 ns for 2.7 in $sdc"

# One early clock-to-output arc of the functional model is 5 ps later
views_case views_model_early
lib=$faults_dir/views_model_early/views/mfec_func_slow_early.lib
rm "$lib"
python3 "$here/plant_model.py" --lib "$views_dir/mfec_func_slow_early.lib" --pin "phy_data[0]" --later-ps 5 \
  --label "func slow" --out "$lib" --expect "$faults_dir/views_model_early/expect.txt"

# CONSTRAINT FAULTS
# The 150 MHz mode keeps the 133.33 MHz reset bound of 7.5 ns
prepare bound_func150
mkdir -p "$faults_dir/bound_func150/constraints"
cp "$repository"/constraints/*.sdc "$faults_dir/bound_func150/constraints/"
sed -i 's/^set reset_bound .*/set reset_bound 7.5/' "$faults_dir/bound_func150/constraints/mfec_func150.sdc"
grep -q '^set reset_bound 7.5$' "$faults_dir/bound_func150/constraints/mfec_func150.sdc" \
  || fail "bound_func150: no reset bound to plant in mfec_func150.sdc"
printf '%s\n' "7.500 ns  OVER the period" "bound check: FAIL, 1 bounds over the clk period" > "$faults_dir/bound_func150/expect.txt"
echo "planted a reset bound of 7.5 ns in $faults_dir/bound_func150/constraints/mfec_func150.sdc"

echo "plant faults: done in $faults_dir"
