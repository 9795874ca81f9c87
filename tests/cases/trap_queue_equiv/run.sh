#!/bin/bash
# The trap queue's count, read_want and port_read are formed for both values
# of trap_ready and selected at the end. This run proves the trap queue equal
# to its reference, the same module before that change (commit 3a9e08a), with
# registers matched by name, and then checks that the proof fails on a copy
# whose read-want select is turned round.
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/trap_queue_equiv
work=build/own/trap_queue_equiv
rm -rf "$work"
mkdir -p "$work"
depth=$(sed -n 's/^TRACKER_DEPTH *?= *//p' flow/config.mk)
if [ -z "$depth" ]; then
  echo "FAIL no TRACKER_DEPTH in flow/config.mk"
  exit 1
fi

prove() {
  EQUIV_DEPTH=$depth EQUIV_GOLD=$here/bdec_trap_queue_3a9e08a.v EQUIV_GATE=$1 EQUIV_STUBS=$here/stubs.v \
    yosys -q -l "$2" -c $here/equiv.tcl > /dev/null 2>&1
}

status=0
if prove rtl/bdec_trap_queue.v "$work/head.log" && grep -q 'Equivalence successfully proven' "$work/head.log"; then
  echo "pass trap queue equal to its reference at DEPTH $depth ($(grep -o '[0-9]* are proven' "$work/head.log"))"
else
  echo "FAIL trap queue not proven equal to its reference (log $work/head.log)"
  status=1
fi

sed 's/assign want_next = trap_ready ? taken_want : held_want;/assign want_next = trap_ready ? held_want : taken_want;/' \
  rtl/bdec_trap_queue.v > "$work/bdec_trap_queue_bad.v"
if cmp -s rtl/bdec_trap_queue.v "$work/bdec_trap_queue_bad.v"; then
  echo "FAIL the read-want select was not found in rtl/bdec_trap_queue.v"
  status=1
elif prove "$work/bdec_trap_queue_bad.v" "$work/bad.log"; then
  echo "FAIL turned read-want select: the proof passed"
  status=1
elif grep -q 'unproven' "$work/bad.log"; then
  echo "pass turned read-want select: not proven"
else
  echo "FAIL turned read-want select: the run failed without unproven cells"
  tail -5 "$work/bad.log"
  status=1
fi
exit $status
