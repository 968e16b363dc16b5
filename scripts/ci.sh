#!/usr/bin/env bash
# Runs the CI checks, several side by side, and ends with one line of counts.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
: > build/ci/results.txt

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s" | tee -a build/ci/results.txt
  else
    echo "FAIL $name $((SECONDS - start)) s (log: $log)" | tee -a build/ci/results.txt
    tail -n 25 "$log" | sed "s/^/  $name: /"
  fi
}

signoff_only() {
  local level=$1 checks=$2
  signoff run "signoff/$level.toml" --only "$checks" -j 3 --out "build/ci/signoff_$level"
}

signoff_early() {
  local level=$1 database=$2
  shift 2
  signoff run "signoff/$level.toml" --early "$database" "$@" -j 2 --out "build/ci/early_$level"
}

# FUNCTION
# The three levels run side by side on three cores each, beside the flow on six.
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
for level in prs_lane prs_merge prs_top; do
  step "function_$level" signoff_only "$level" "$function_checks" &
done

# FLOW
# Every level through detailed placement, the floorplan check and the lane's equivalence.
step flow make flow
step floorplan make check-floorplan
step equivalence make ci-equivalence

# OTHER DEPTHS
# The merge's netlist at both depths, the derivative's lane and top on the locked bench, and the bench's
# reset tests at six tree levels.
step depth_netlists make depth-netlists depth-netlists-selftest
for level in prs_lane5 prs_top5; do
  step "function_$level" signoff_only "$level" design,bench
done
step bench_depth6 make bench-depth6

# OWN CHECKS
# Scan shift through every chain, no unknown control output after reset, the cell cases of the
# timing views, each check refusing its planted bad input, and the power window of every sign-off
# configuration at both depths.
step scan_sim make scan-sim
step xcheck make xcheck
step cell_model make cell-model
step checks_selftest make checks-selftest
step power_window make power-window-check power-window-check-5

# EARLY SIGN-OFF
# Each level on the DEF that the flow placed above; the top with its partitions' placement views.
step early_prs_lane signoff_early prs_lane build/prs_lane/place.def &
step early_prs_merge signoff_early prs_merge build/prs_merge/place.def &
step early_prs_top signoff_early prs_top build/prs_top/place.def -D partition_views=views_place &
wait

passed=$(grep -c '^PASS' build/ci/results.txt)
failed=$(grep -c '^FAIL' build/ci/results.txt)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
