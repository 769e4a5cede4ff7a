#!/bin/bash
set -u
out=${1:-build/unit}
[ $# -gt 0 ] && shift
benches=("$@")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
failed=0

# Benches named after the folder run alone, for example on a changed copy of the RTL
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb/unit/*_tb.sv)
else
  benches=("${benches[@]/#/tb/unit/}")
  benches=("${benches[@]/%/.sv}")
fi

for bench in "${benches[@]}"; do
  name=$(basename "$bench" .sv)
  if [ ! -f "$bench" ]; then
    echo "$name: no such bench"
    failed=1
    continue
  fi
  rm -rf "$out/$name"
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ns/1ps -DFUNCTIONAL --top-module "$name" -Mdir "$out/$name" "$bench" rtl/*.sv \
      "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
      "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      > "$out/$name.build.log" 2>&1; then
    echo "$name: BUILD FAIL, see $out/$name.build.log"
    failed=1
    continue
  fi
  timeout 120 "$out/$name/V$name" > "$out/$name.log" 2>&1
  status=$?
  # Verilator's own report lines, which begin with "- ", follow the bench's last line
  last=$(grep -v "^- " "$out/$name.log" | tail -n 1)
  if [ $status -ne 0 ] || grep -q FAIL "$out/$name.log" || [[ "$last" != *PASS* ]]; then
    echo "$name: FAIL (exit $status), see $out/$name.log"
    failed=1
  else
    echo "$name: $last"
  fi
done

exit $failed
