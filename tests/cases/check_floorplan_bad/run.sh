#!/bin/bash
# The floorplan check must reject a turned macro, a routing layer above the
# limit and a starting utilization above its limit, unlisted or listed with
# another figure
set -u
cd "$(dirname "$0")/../../.."
eval "$(make -s --no-print-directory print-check-env)"
good=${1:-$BUILD/detail/bdec.odb}
work=$BUILD/check/bad
mkdir -p "$work"
if [ ! -f "$good" ]; then
  echo "FAIL no placed database at $good"
  exit 1
fi

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if env "$@" STAGE_DIR="$work/$name" openroad -no_init -no_splash -exit -threads 1 \
      flow/check_floorplan.tcl > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed"
    return 1
  fi
  if ! grep -q "$pattern" "$work/$name/check_floorplan.txt"; then
    echo "FAIL $name: the check failed without naming $pattern"
    return 1
  fi
  echo "pass $name: rejected"
}

GOOD_ODB=$good BAD_ODB=$work/turned.odb openroad -no_init -no_splash -exit -threads 1 \
  tests/cases/check_floorplan_bad/break.tcl > "$work/break.log" 2>&1 || { echo "FAIL break.tcl"; exit 1; }

status=0
expect_failure turned_macro "FAIL fakeram7_64x256" CHECK_ODB="$work/turned.odb" || status=1
expect_failure routing_layer "FAIL MAX_ROUTING_LAYER" CHECK_ODB="$good" MAX_ROUTING_LAYER=M9 || status=1
printf 'start-utilization 1.0%%   a figure that is not the measured one\n' > "$work/pending"
expect_failure start_utilization "FAIL starting utilization" CHECK_ODB="$good" START_UTILIZATION_MAX=40 PENDING_FILE=/dev/null || status=1
expect_failure start_utilization_listed "FAIL starting utilization" CHECK_ODB="$good" START_UTILIZATION_MAX=40 PENDING_FILE="$work/pending" || status=1
exit $status
