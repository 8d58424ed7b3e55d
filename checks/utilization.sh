#!/usr/bin/env bash
# Utilization and Vt mix of each level
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
PLACED_DB=${PLACED_DB:-build/ring_stop/3_place.odb}
failures=0

# Pick the latest database of a level
latest() {
  local found=""
  for stage in 3_place 4_cts 5_1_grt 5_route 6_final; do
    [ -f "build/$1/$stage.odb" ] && found="build/$1/$stage.odb"
  done
  echo "$found"
}
STOP_DB=${STOP_DB:-$(latest ring_stop)}
TOP_DB=${TOP_DB:-$(latest ring_top)}

command -v openroad > /dev/null || { echo "utilization: openroad not found"; echo "utilization: FAIL"; exit 1; }

# Run one measurement in its own session
measure() {
  local kind=$1 database=$2
  if [ -z "$database" ] || [ ! -f "$database" ]; then
    echo "utilization: missing database '$database' for $kind"
    failures=$((failures + 1))
    return
  fi
  CHECK_KIND=$kind CHECK_DB=$database timeout 600 openroad -no_init -exit checks/utilization.tcl 2>&1 | grep "^utilization:"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    failures=$((failures + 1))
  fi
}

measure utilization "$PLACED_DB"
measure vt "$STOP_DB"
measure vt "$TOP_DB"

if [ $failures -eq 0 ]; then
  echo "utilization: PASS"
  exit 0
fi
echo "utilization: FAIL"
exit 1
