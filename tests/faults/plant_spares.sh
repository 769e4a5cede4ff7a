#!/usr/bin/env bash
set -euo pipefail

faults_dir=${1:?usage: plant_spares.sh FAULTS_DIR}
here=$(cd "$(dirname "$0")" && pwd)
clean=$faults_dir/clean

fail() {
  echo "plant spares: FAIL: $*" >&2
  exit 1
}

# The clean copy comes from plant_faults.sh
[ -f "$clean/results/6_final.odb" ] || fail "no $clean/results/6_final.odb"
export FLOW_RESULTS=$clean/results FLOW_REPORTS=$clean/reports FLOW_RULES=$clean/rules

plant() {
  local case=$1 fault=$2
  rm -rf "${faults_dir:?}/$case"
  mkdir -p "$faults_dir/$case/results" "$faults_dir/$case/reports" "$faults_dir/$case/rules"
  cp "$clean"/rules/*.tcl "$faults_dir/$case/rules/"
  FAULT=$fault FAULT_DB=$clean/results/6_final.odb FAULT_OUT=$faults_dir/$case/results/6_final.odb \
    FAULT_EXPECT=$faults_dir/$case/expect.txt \
    openroad -no_init -threads 4 -exit "$here/plant_spares.tcl" > "$faults_dir/$case/plant.log" 2>&1 \
    || { tail -n 20 "$faults_dir/$case/plant.log"; fail "$case: cannot plant $fault"; }
  grep "^planted\|^removed" "$faults_dir/$case/plant.log"
}
plant spare_group group_removed

# A database cut short must fail the check too. The tool may stop on it with an error or crash,
# so only the verdict is expected.
case=spare_truncated
rm -rf "${faults_dir:?}/$case"
mkdir -p "$faults_dir/$case/results" "$faults_dir/$case/reports" "$faults_dir/$case/rules"
cp "$clean"/rules/*.tcl "$faults_dir/$case/rules/"
head -c 1000000 "$clean/results/6_final.odb" > "$faults_dir/$case/results/6_final.odb"
echo "spare check: FAIL" > "$faults_dir/$case/expect.txt"
echo "planted a database cut to 1 MB in $faults_dir/$case/results/6_final.odb"
