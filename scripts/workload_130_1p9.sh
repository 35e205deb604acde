#!/usr/bin/env bash
# 1.9:1 workload at the 130 MHz grade
set -euo pipefail
cd "$(dirname "$0")/.."

period=${PERIOD:-7.6923}
name=workload_130_1p9
work=${WORK:-build/bench/$name}
mkdir -p "$work"

# build the bench
echo "building the bench in $work"
verilator --binary --timing -Wno-fatal -j 4 --top-module lid_cluster_tb -Mdir "$work/obj" \
  -f tb/lid_cluster_tb.f -o sim > "$work/build.log" 2>&1 || {
  tail -n 20 "$work/build.log"
  echo "FAIL bench build, see $work/build.log"
  exit 1
}

# run the case at the grade's period
echo "running case $name at $period ns"
status=0
timeout 300 "$work/obj/sim" +test=workload +case=$name +period_ns=$period > "$work/run.log" 2>&1 ||
  status=$?
grep -E "^(FIGURE|lines checked|BENCH)" "$work/run.log" || true

# judge the run by its last bench line and its figure
verdict=$(grep -E "^BENCH " "$work/run.log" | tail -n 1)
figure=$(awk '/^FIGURE pixels_per_cycle/ {print $3}' "$work/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$figure" ]; then
  echo "FAIL $name: exit $status, ${verdict:-no bench verdict}, figure ${figure:-missing}"
  exit 1
fi
echo "$name pixels_per_cycle $figure at $period ns"
