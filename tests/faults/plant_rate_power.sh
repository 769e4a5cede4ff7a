#!/usr/bin/env bash
set -euo pipefail

source_dir=${1:-build/flow}
faults_dir=${2:-/var/cache/mfec-build/faults}
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "plant rate power: FAIL: $*" >&2
  exit 1
}

# CLEAN INPUTS
# The clean copy gets the extracted parasitics, which the rate power reads beside the database
clean=$faults_dir/clean
[ -d "$clean/results" ] || fail "no clean copy in $clean (run tests/faults/plant_faults.sh first)"
[ -f "$source_dir/results/6_final.spef" ] || fail "no $source_dir/results/6_final.spef"
[ "$source_dir/results/6_final.spef" -ot "$source_dir/results/6_final.odb" ] \
  && fail "$source_dir/results/6_final.spef is older than 6_final.odb, so they are from different runs"
cp "$source_dir/results/6_final.spef" "$clean/results/"

# WORKLOAD LOG
# A passing workload run of the RTL at 7.5 ns gives the log that each case alters
bench=$faults_dir/rate_power_bench
rm -rf "$bench"
mkdir -p "$bench"
(cd "$repository" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module mfec_tb -Mdir "$bench/obj" rtl/*.sv \
  tb/mfec_tb_pkg.sv tb/bc_driver.sv tb/mfec_tb.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v") > "$bench/build.log" 2>&1 \
  || { tail -n 20 "$bench/build.log"; fail "the bench does not build on the RTL"; }
log=$clean/workload.log
(cd "$repository" && timeout 300 "$bench/obj/Vmfec_tb" +test=workload +period_ns=7.5) > "$log" 2>&1 \
  || { tail -n 20 "$log"; fail "the workload run stopped with an error"; }
[ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] || fail "the workload run did not pass, see $log"
grep -q '^FIGURE traffic_start_ns ' "$log" && grep -q '^FIGURE traffic_end_ns ' "$log" \
  || fail "the workload run printed no traffic window, see $log"
echo "plant rate power: clean workload log $log"

prepare() {
  rm -rf "${faults_dir:?}/$1"
  mkdir -p "$faults_dir/$1/results" "$faults_dir/$1/reports"
}

# LOG FAULTS
# The traffic window's figures are missing
prepare rate_power_figures
grep -v '^FIGURE traffic_' "$log" > "$faults_dir/rate_power_figures/workload.log"
printf '%s\n' "rate power: FAIL: the run printed no FIGURE traffic_start_ns" > "$faults_dir/rate_power_figures/expect.txt"
echo "planted a workload log without the traffic figures in $faults_dir/rate_power_figures"

# The run failed after printing its figures
prepare rate_power_verdict
sed 's/^BENCH PASS$/BENCH FAIL workload/' "$log" > "$faults_dir/rate_power_verdict/workload.log"
grep -qx 'BENCH FAIL workload' "$faults_dir/rate_power_verdict/workload.log" || fail "rate_power_verdict: no verdict to change"
printf '%s\n' "rate power: FAIL: the run did not pass: 'BENCH FAIL workload'" > "$faults_dir/rate_power_verdict/expect.txt"
echo "planted a failed workload run in $faults_dir/rate_power_verdict"

# The window ends where it starts
prepare rate_power_window
start=$(sed -n 's/^FIGURE traffic_start_ns //p' "$log")
sed "s/^FIGURE traffic_end_ns .*/FIGURE traffic_end_ns $start/" "$log" > "$faults_dir/rate_power_window/workload.log"
printf '%s\n' "rate power: FAIL: the window is empty" > "$faults_dir/rate_power_window/expect.txt"
echo "planted an empty traffic window in $faults_dir/rate_power_window"
