#!/bin/bash
set -u
out=${1:-build/bench150}
period=6.666
runs=(workload nak_latency)
report=$out/report.txt
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$out"
mkdir -p "$out"

# BUILD
# The design's sources with the kit's cell and SRAM models
if ! rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); then
  echo "bench150-locked: FAIL, cannot read design.json" | tee "$report"
  exit 1
fi
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --x-initial unique --x-assign unique --top-module mfec_tb -Mdir "$out/obj" \
    $rtl "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/mfec_tb_pkg.sv tb/bc_driver.sv tb/mfec_tb.sv > "$out/build.log" 2>&1; then
  echo "bench150-locked: FAIL, the bench did not build, see $out/build.log" | tee "$report"
  exit 1
fi

# RUNS
# A run passes only when the bench's last line is BENCH PASS and nothing failed before it.
# Verilator's report lines start with "- " and follow that line.
echo "mfec_tb at +period_ns=$period, Verilator $(verilator --version | cut -d' ' -f2)" > "$report"
failed=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  timeout 120 "$out/obj/Vmfec_tb" +verilator+seed+1 +test=$run +period_ns=$period > "$log" 2>&1
  status=$?
  last=$(grep -v "^- " "$log" | grep -v "^$" | tail -n 1)
  fault=$(grep -m 1 -E "^(ERROR|%Error)|Assertion failed" "$log")
  opening=$(grep -m 1 "^test $run, clk " "$log")
  figures=$(grep "^FIGURE " "$log" | cut -d' ' -f2- | paste -sd, - | sed 's/,/, /g')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$fault" ] && ! grep -q "BENCH FAIL" "$log" \
      && [[ "$opening" == *"clk $period ns"* ]]; then
    verdict="PASS"
  else
    failed=$((failed + 1))
    if [ -n "$fault" ]; then
      verdict="FAIL, $fault"
    elif [ $status -ne 0 ]; then
      verdict="FAIL, exit status $status, last line '$last'"
    elif [[ "$opening" != *"clk $period ns"* ]]; then
      verdict="FAIL, opening line '$opening' does not give clk $period ns"
    else
      verdict="FAIL, ends in '$last'"
    fi
  fi
  echo "$run: $verdict" >> "$report"
  echo "$run figures: ${figures:-none}" >> "$report"
done

if [ $failed -ne 0 ]; then
  echo "bench150-locked: FAIL, $failed of ${#runs[@]} runs fail, logs in $out" >> "$report"
else
  echo "bench150-locked: PASS, ${#runs[@]} runs" >> "$report"
fi
cat "$report"
[ $failed -eq 0 ]
