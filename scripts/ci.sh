#!/usr/bin/env bash
# Continuous integration steps
#
# Each step runs even when an earlier one failed, so that one landing shows
# every failure. The last line counts the steps that passed and failed.

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
log_dir=build/ci/logs
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# run one named step and keep its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log"
  fi
}

# compare regenerated cases with the committed ones
cases_unchanged() {
  rm -rf build/ci/cases
  python3 model/gen_cases.py --out build/ci/cases &&
    diff -r build/ci/cases tests/cases
}

# reference model
step model_tests python3 -m pytest -q model/test_model.py
step cases_reproduce cases_unchanged

# design, bench, coverage and mutants at each level, 117.5 MHz
step signoff_slice_function signoff run signoff/slice.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/signoff_slice
step signoff_cluster_function signoff run signoff/cluster.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/signoff_cluster

# design and bench at the 130 MHz grade, and its 1.9:1 workload
step signoff_slice_130_function signoff run signoff/slice_130.toml \
  --only lock,design,bench --out build/ci/signoff_slice_130
step signoff_cluster_130_function signoff run signoff/cluster_130.toml \
  --only lock,design,bench --out build/ci/signoff_cluster_130
step workload_1p9_130 make workload-1p9-130

# slice flow through placement, with its checks
step slice_place make ci-slice
step slice_floorplan_check make check-floorplan
step slice_equivalence make equiv-slice
step slice_early make early-slice
step slice_scan_shift make scan-shift-slice
step slice_reset_xcheck make xcheck-slice

# cluster flow through placement on the slice stand-in, with its floorplan
# check and its constraints on the placed design
step cluster_place make standin-place
step cluster_floorplan_check make standin-floorplan-check
step cluster_early make standin-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
