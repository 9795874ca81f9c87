#!/bin/bash
# The targets check must reject an SLVT-heavy database with hold buffers over
# the limit, a utilization range that excludes the design, and a missing clock
# tree when one is required
set -u
cd "$(dirname "$0")/../../.."
eval "$(make -s --no-print-directory print-check-env)"
export SDC_FILES=${SDC_FILES:-constraints/func.sdc} THREADS=${THREADS_OWN:-4}
good=${1:-$BUILD/place/bdec.odb}
work=$BUILD/own/targets_bad
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$good" ]; then
  echo "FAIL no placed database at $good"
  exit 1
fi

expect_failure() {
  local name=$1
  shift
  local patterns=()
  while [ "$1" != -- ]; do
    patterns+=("$1")
    shift
  done
  shift
  if env "$@" STAGE_DIR="$work/$name" openroad -no_init -no_splash -exit -threads "$THREADS" \
      signoff/targets.tcl > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed"
    return 1
  fi
  for pattern in "${patterns[@]}"; do
    if ! grep -q "^FAIL  $pattern" "$work/$name/targets.txt"; then
      echo "FAIL $name: the check failed without FAIL $pattern"
      return 1
    fi
  done
  echo "pass $name: rejected"
}

GOOD_ODB=$good BAD_ODB=$work/slvt_hold.odb openroad -no_init -no_splash -exit -threads 1 \
  tests/cases/targets_bad/break.tcl > "$work/break.log" 2>&1 || { echo "FAIL break.tcl"; exit 1; }

status=0
expect_failure slvt_hold "SLVT" "hold buffers" -- TARGETS_ODB="$work/slvt_hold.odb" || status=1
expect_failure range_tree "utilization" "core_clk not measured" "ring_clk not measured" -- \
  TARGETS_ODB="$good" CHECK_UTILIZATION="10 20" REQUIRE_CLOCK_TREE=1 || status=1
exit $status
