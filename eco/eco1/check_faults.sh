#!/bin/bash
# PLANTED FAULTS IN THE ECO'S OWN CHECKS
# The views comparison, the [frozen] table check and the splice of the held-wire route run on
# planted inputs. Each case names the
# verdict that the check must give; the script fails unless every case gives it.
# Arguments: frozen abstract, frozen pin table, ECO results folder, work folder
set -u
frozen_lef=$1
frozen_pins=$2
eco_results=$3
work=$4
python=${PYTHON_EXE:-python3}
tech_lef=${FLOW_TECH_LEF:?the technology LEF is not set}
cell_lef=${FLOW_CELL_LEF:?the standard-cell LEF is not set}

for file in "$frozen_lef" "$frozen_pins" "$eco_results/6_final.def" "$eco_results/eco1_placed.def" \
  "$eco_results/eco1_route.def" "$eco_results/eco1_touched.txt" "$eco_results/eco1_new_cells.txt"; do
  [ -f "$file" ] || { echo "eco1-check-faults: FAIL: no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
misses=0
cases=0

# Case name, expected exit (0 passes, 1 fails), expected line in the report, compare arguments:
# the layout's abstract, the pin table and the delivered abstract (the frozen one unless given)
compare_case() {
  local name=$1 expect=$2 line=$3 lef=$4 pins=$5 delivered=${6:-$frozen_lef}
  cases=$((cases + 1))
  "$python" eco/eco1/compare_views.py --frozen-lef "$frozen_lef" --eco-lef "$lef" --delivered-lef "$delivered" \
    --frozen-pins "$frozen_pins" --eco-pins "$pins" --report "$work/$name.txt" > "$work/$name.log" 2>&1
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

# One Metal5 obstruction left out: a removed shape, still inside the frozen obstruction, so the
# frozen abstract, delivered, covers the layout
awk '/LAYER Metal5/ { metal5 = 1 } metal5 && !done && /^ +RECT/ { done = 1; next } { print }' "$frozen_lef" > "$work/metal5_gone.lef"
compare_case metal5_gone 0 "the frozen abstract covers the ECO's: its pins" "$work/metal5_gone.lef" "$frozen_pins"

# The same layout with the layout's own abstract delivered in place of the frozen one
compare_case delivered_own 1 "delivered abstract: DIFFERENT in obs Metal5" "$work/metal5_gone.lef" "$frozen_pins" \
  "$work/metal5_gone.lef"

# A delivered abstract with the frozen statements in another order is not the frozen file
compare_case delivered_reordered 1 "delivered abstract: DIFFERENT (byte for byte only)" "$frozen_lef" "$frozen_pins" \
  "$work/reordered.lef"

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

# The splice of the held-wire route, on the route's own DEFs with one touched net planted: its
# wiring moved up to Metal5, and one of its pins left out of its connections
splice_case() {
  local name=$1 line=$2 routed=$3 drc=${4:-$eco_results/eco1_route_drc.rpt}
  cases=$((cases + 1))
  if "$python" eco/eco1/splice_def.py --placed "$eco_results/eco1_placed.def" --routed "$routed" \
      --touched "$eco_results/eco1_touched.txt" --out "$work/$name.def" --report "$work/$name.txt" \
      --tech-lef "$tech_lef" --drc "$drc" --cell-lef "$cell_lef" --new-cells "$eco_results/eco1_new_cells.txt" \
      > "$work/$name.log" 2>&1; then
    echo "$name: MISS (passed)"
    misses=$((misses + 1))
  elif grep -qF -- "$line" "$work/$name.log"; then
    echo "$name: as planted"
  else
    echo "$name: MISS (failed without '$line')"
    misses=$((misses + 1))
  fi
}
net=$(head -n 1 "$eco_results/eco1_touched.txt")
[ -n "$net" ] || { echo "eco1-check-faults: FAIL: no touched net listed"; exit 1; }
awk -v net="$net" '$1 == "-" && $2 == net { inside = 1 } inside && /\+ ROUTED Metal[234]/ { sub(/\+ ROUTED Metal[234]/, "+ ROUTED Metal5"); inside = 0 }
  { print }' "$eco_results/eco1_route.def" > "$work/route_metal5.def"
cmp -s "$eco_results/eco1_route.def" "$work/route_metal5.def" && { echo "splice_metal5: MISS (the planting changed nothing)"; misses=$((misses + 1)); }
splice_case splice_metal5 "is routed on Metal5, above Metal4" "$work/route_metal5.def"
awk -v net="$net" '$1 == "-" && $2 == net && !done { sub(/ \( [^()]+ \)/, ""); done = 1 } { print }' \
  "$eco_results/eco1_route.def" > "$work/route_pin_gone.def"
cmp -s "$eco_results/eco1_route.def" "$work/route_pin_gone.def" && { echo "splice_pin_gone: MISS (the planting changed nothing)"; misses=$((misses + 1)); }
splice_case splice_pin_gone "has other connections in the routed DEF" "$work/route_pin_gone.def"
# A router violation that names a touched net
{ cat "$eco_results/eco1_route_drc.rpt"; printf 'violation type: Short\n\tsrcs: net:%s net:%s\n\tbbox = (1.0, 1.0) - (1.2, 1.2) on Layer Metal2\n' \
  "$net" "$net"; } > "$work/route_touched_violation.rpt"
splice_case splice_touched_violation "routing violations on nets that the route changed" "$eco_results/eco1_route.def" \
  "$work/route_touched_violation.rpt"

# A net that the router was free to move: its paths written in another order keep it as it was;
# one point moved by a track gives it its frozen wiring back, which nothing new comes near; a
# touched net's shape planted 0.2 um beyond the end of that frozen wire (the spacing is 0.21)
# keeps the moved wiring.
# The planting takes a net that the router left as it was in the patched DEF
"$python" - "$eco_results/eco1_placed.def" "$eco_results/eco1_route.def" "$eco_results/eco1_touched.txt" "$work" <<'PLANT'
import re, sys
placed_path, routed_path, touched_path, work = sys.argv[1:]
touched = {line.strip() for line in open(touched_path)}
def nets(path):
    lines = open(path).read().split("\n")
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    found, name, first = {}, None, 0
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("END NETS"):
            break
        words = lines[index].split()
        if words[:1] == ["-"]:
            name, first = words[1], index
        if name and lines[index].rstrip().endswith(";"):
            found[name] = (first, index)
            name = None
    return lines, found
placed, placed_nets = nets(placed_path)
routed, routed_nets = nets(routed_path)
pattern = re.compile(r"^ +NEW Metal[234] \( \d+ \d+ \) \( ")
for name, (first, last) in routed_nets.items():
    if name in touched or name not in placed_nets:
        continue
    pfirst, plast = placed_nets[name]
    if routed[first:last + 1] != placed[pfirst:plast + 1]:
        continue
    paths = [i for i in range(first, last) if pattern.match(routed[i])]
    if len(paths) >= 2:
        break
else:
    sys.exit("no free net written alike with two wire paths")
open(f"{work}/free_net.txt", "w").write(name + "\n")
swapped = list(routed)
swapped[paths[0]], swapped[paths[1]] = routed[paths[1]], routed[paths[0]]
open(f"{work}/route_reordered.def", "w").write("\n".join(swapped))
shifted = list(routed)
shifted[paths[0]] = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 480} {m.group(2)} )", routed[paths[0]], count=1)
open(f"{work}/route_shifted.def", "w").write("\n".join(shifted))
# The frozen wire of the first path, from its first point away from its second, ends half a width
# beyond the point; the planted shape starts 200 nm further on and is 200 nm square
match = re.match(r"^ +NEW (Metal[234]) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", routed[paths[0]])
layer, x, y = match.group(1), int(match.group(2)), int(match.group(3))
x2 = x if match.group(4) == "*" else int(match.group(4))
y2 = y if match.group(5) == "*" else int(match.group(5))
half = {"Metal2": 100, "Metal3": 100, "Metal4": 100}[layer]
if y2 == y:
    step = -1 if x2 > x else 1
    near, far = half + 200, half + 400
    box = (min(step * near, step * far), -half, max(step * near, step * far), half)
else:
    step = -1 if y2 > y else 1
    near, far = half + 200, half + 400
    box = (-half, min(step * near, step * far), half, max(step * near, step * far))
touched_routed = next(name for name in routed_nets if name in touched and "+ ROUTED" in " ".join(routed[routed_nets[name][0]:routed_nets[name][1] + 1]))
last = routed_nets[touched_routed][1]
blocked = list(shifted)
blocked[last] = blocked[last].rstrip().rstrip(";").rstrip()
blocked.insert(last + 1, f"      NEW {layer} ( {x} {y} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} ) ;")
open(f"{work}/route_blocked.def", "w").write("\n".join(blocked))
PLANT
free=$(cat "$work/free_net.txt" 2>/dev/null)
[ -n "$free" ] || { echo "eco1-check-faults: FAIL: no free net to plant"; exit 1; }
free_case() {
  local name=$1 verdict=$2
  cases=$((cases + 1))
  if ! "$python" eco/eco1/splice_def.py --placed "$eco_results/eco1_placed.def" --routed "$work/route_$name.def" \
      --touched "$eco_results/eco1_touched.txt" --out "$work/splice_$name.def" --report "$work/splice_$name.txt" \
      --tech-lef "$tech_lef" --drc "$eco_results/eco1_route_drc.rpt" --cell-lef "$cell_lef" \
      --new-cells "$eco_results/eco1_new_cells.txt" > "$work/splice_$name.log" 2>&1; then
    echo "splice_$name: MISS (failed)"
    misses=$((misses + 1))
  elif grep -qxF "moved: $free" "$work/splice_$name.txt"; then
    [ "$verdict" = moved ] && echo "splice_$name: as planted" || { echo "splice_$name: MISS ($free replaced)"; misses=$((misses + 1)); }
  elif grep -qxF "restored: $free" "$work/splice_$name.txt"; then
    [ "$verdict" = restored ] && echo "splice_$name: as planted" || { echo "splice_$name: MISS ($free given its frozen wiring back)"; misses=$((misses + 1)); }
  else
    [ "$verdict" = kept ] && echo "splice_$name: as planted" || { echo "splice_$name: MISS ($free kept)"; misses=$((misses + 1)); }
  fi
}
free_case reordered kept
free_case shifted restored
free_case blocked moved

if [ "$misses" -ne 0 ]; then
  echo "eco1-check-faults: FAIL, $misses of $cases cases missed"
  exit 1
fi
echo "eco1-check-faults: PASS, $cases cases, each check gave its planted verdict"
