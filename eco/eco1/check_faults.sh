#!/bin/bash
# PLANTED FAULTS IN THE ECO'S OWN CHECKS
# The views comparison and the [frozen] table check run on planted inputs. Each case names the
# verdict that the check must give; the script fails unless every case gives it.
# Arguments: frozen abstract, frozen pin table, ECO results folder, work folder
set -u
frozen_lef=$1
frozen_pins=$2
eco_results=$3
work=$4
python=${PYTHON_EXE:-python3}

for file in "$frozen_lef" "$frozen_pins" "$eco_results/6_final.def"; do
  [ -f "$file" ] || { echo "eco1-check-faults: FAIL: no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
misses=0
cases=0

# Case name, expected exit (0 passes, 1 fails), expected line in the report, compare arguments
compare_case() {
  local name=$1 expect=$2 line=$3 lef=$4 pins=$5
  cases=$((cases + 1))
  "$python" eco/eco1/compare_views.py --frozen-lef "$frozen_lef" --eco-lef "$lef" --frozen-pins "$frozen_pins" \
    --eco-pins "$pins" --report "$work/$name.txt" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq "$expect" ] && grep -qF -- "$line" "$work/$name.txt"; then
    echo "$name: as planted (exit $status)"
  else
    echo "$name: MISS (exit $status, expected $expect with '$line')"
    misses=$((misses + 1))
  fi
}

# The frozen views against themselves
compare_case same 0 "views compare: PASS" "$frozen_lef" "$frozen_pins"

# The shapes of each obstruction layer in reverse order: the same abstract
awk '/^  OBS/ { inside = 1 } inside && /^ +(RECT|POLYGON)/ { held[++n] = $0; next }
  { for (i = n; i >= 1; i--) print held[i]; n = 0; print }' "$frozen_lef" > "$work/reordered.lef"
cmp -s "$frozen_lef" "$work/reordered.lef" && { echo "reordered: MISS (the planting changed nothing)"; misses=$((misses + 1)); }
compare_case reordered 0 "views compare: PASS" "$work/reordered.lef" "$frozen_pins"

# One Metal5 obstruction 0.2 um longer: an added shape beyond the frozen obstruction
awk '/LAYER Metal5/ { metal5 = 1 } metal5 && !done && /^ +RECT/ { $4 = sprintf("%.3f", $4 + 0.2); $0 = "      " $0; done = 1 }
  { print }' "$frozen_lef" > "$work/metal5_longer.lef"
compare_case metal5_longer 1 "obstruction beyond the frozen one on Metal5" "$work/metal5_longer.lef" "$frozen_pins"

# One Metal5 obstruction left out: a removed shape, still inside the frozen obstruction
awk '/LAYER Metal5/ { metal5 = 1 } metal5 && !done && /^ +RECT/ { done = 1; next } { print }' "$frozen_lef" > "$work/metal5_gone.lef"
compare_case metal5_gone 1 "the frozen abstract covers the ECO's" "$work/metal5_gone.lef" "$frozen_pins"

# A pin moved by one track
awk '/^  PIN / && !done { pin = 1 } pin && /^ +RECT/ && !done { $2 = sprintf("%.3f", $2 + 0.48); $4 = sprintf("%.3f", $4 + 0.48); $0 = "        " $0; done = 1 }
  { print }' "$frozen_lef" > "$work/pin_moved.lef"
compare_case pin_moved 1 "the frozen abstract does not cover the ECO's: pins or header differ" "$work/pin_moved.lef" "$frozen_pins"

# Two rows of the pin table swapped
awk '/^   \* - ``/ { rows++ } rows == 1 && /^   \* - ``/ { first = $0; next } rows == 2 && first != "" && /^   \* - ``/ { print; print first; first = ""; next }
  first != "" && rows == 1 { held = held $0 "\n"; next } { print }' "$frozen_pins" > "$work/pins_swapped.rst"
compare_case pins_swapped 1 "pin order: DIFFERENT" "$frozen_lef" "$work/pins_swapped.rst"

# An abstract that is no abstract
echo "VERSION 5.8 ;" > "$work/empty.lef"
compare_case empty_lef 1 "views compare: FAIL: " "$work/empty.lef" "$frozen_pins"

# The [frozen] table from a DEF without placed cells
cases=$((cases + 1))
printf 'VERSION 5.8 ;\nDESIGN mfec ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n' > "$work/empty.def"
if python3 eco/eco1/frozen_table.py --frozen-def "$work/empty.def" --eco-def "$eco_results/6_final.def" \
    --summary build/eco1/diff/summary.json --start x --out "$work/table.toml" > "$work/table.log" 2>&1; then
  echo "table_empty_def: MISS (passed)"
  misses=$((misses + 1))
elif grep -qF "frozen table: FAIL: no placed components" "$work/table.log"; then
  echo "table_empty_def: as planted"
else
  echo "table_empty_def: MISS (failed without its message)"
  misses=$((misses + 1))
fi

# A committed table that lacks one exception: the build's table differs from it
cases=$((cases + 1))
awk '/^  "/ && !done { done = 1; next } { print }' signoff/mfec_eco1.frozen.toml > "$work/committed.toml"
if make --no-print-directory -o "$eco_results/6_final.odb" -o build/eco1/diff/summary.json eco1-frozen-table \
    ECO1_FROZEN_TABLE="$work/committed.toml" > "$work/table_diff.log" 2>&1; then
  echo "table_differs: MISS (passed)"
  misses=$((misses + 1))
elif grep -qF "eco1-frozen-table: FAIL: the committed table differs from this build's" "$work/table_diff.log"; then
  echo "table_differs: as planted"
else
  echo "table_differs: MISS (failed without its message)"
  misses=$((misses + 1))
fi

if [ "$misses" -ne 0 ]; then
  echo "eco1-check-faults: FAIL, $misses of $cases cases missed"
  exit 1
fi
echo "eco1-check-faults: PASS, $cases cases, each check gave its planted verdict"
