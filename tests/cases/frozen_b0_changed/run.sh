#!/bin/bash
# The B0 frozen check must pass A0 against itself and reject a copy with a
# moved macro and a missing supply shape
set -u
cd "$(dirname "$0")/../../.."
good=${1:-build/route/bdec.odb}
work=${2:-build/own/frozen_b0_changed}
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$good" ]; then
  echo "FAIL no routed database at $good"
  exit 1
fi
run() {
  FROZEN_FROM=$good FROZEN_TO=$1 STAGE_DIR=$work/$2 THREADS=1 \
    openroad -no_init -no_splash -exit -threads 1 signoff/frozen_b0.tcl > "$work/$2.log" 2>&1
}

GOOD_ODB=$good BAD_ODB=$work/changed.odb openroad -no_init -no_splash -exit -threads 1 \
  tests/cases/frozen_b0_changed/break.tcl > "$work/break.log" 2>&1 || { echo "FAIL break.tcl"; exit 1; }

status=0
if run "$good" same; then
  echo "pass same: accepted"
else
  echo "FAIL same: the check rejected A0 against itself"
  status=1
fi
if run "$work/changed.odb" changed; then
  echo "FAIL changed: the check passed"
  status=1
else
  for pattern in "macro .* was" "grid shape removed"; do
    if ! grep -q "^FAIL  $pattern" "$work/changed/frozen_b0.txt"; then
      echo "FAIL changed: no FAIL line for $pattern"
      status=1
    fi
  done
  [ $status -eq 0 ] && echo "pass changed: rejected"
fi
rm -f "$work/changed.odb"
exit $status
