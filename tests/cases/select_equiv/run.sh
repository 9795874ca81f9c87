#!/bin/bash
# The trap queue's count, read_want and port_read and the completion queue's
# count are formed for both values of their ready port (trap_ready,
# cpl_ready) and selected at the end. This run proves each queue equal to
# its reference, the same module before that change (commit 3a9e08a), with
# registers matched by name, and checks that each proof fails on a copy
# whose select is turned round.
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/select_equiv
work=build/own/select_equiv
rm -rf "$work"
mkdir -p "$work"
depth=$(sed -n 's/^TRACKER_DEPTH *?= *//p' flow/config.mk)
if [ -z "$depth" ]; then
  echo "FAIL no TRACKER_DEPTH in flow/config.mk"
  exit 1
fi

# prove TOP PARAMS REFERENCE FILE LOG
prove() {
  EQUIV_TOP=$1 EQUIV_PARAMS=$2 EQUIV_GOLD=$3 EQUIV_GATE=$4 EQUIV_STUBS=$here/stubs.v \
    yosys -q -l "$5" -c $here/equiv.tcl > /dev/null 2>&1
}

status=0
# module, parameters, the select in the RTL, the same select turned round
while IFS='|' read -r top params select turned; do
  rtl=rtl/$top.v
  reference=$here/${top}_3a9e08a.v
  if prove "$top" "$params" "$reference" "$rtl" "$work/$top.log" && grep -q 'Equivalence successfully proven' "$work/$top.log"; then
    echo "pass $top equal to its reference ($(grep -o '[0-9]* are proven' "$work/$top.log"))"
  else
    echo "FAIL $top not proven equal to its reference (log $work/$top.log)"
    status=1
  fi
  bad=$work/${top}_bad.v
  sed "s/$select/$turned/" "$rtl" > "$bad"
  if cmp -s "$rtl" "$bad"; then
    echo "FAIL the select was not found in $rtl"
    status=1
  elif prove "$top" "$params" "$reference" "$bad" "$work/${top}_bad.log"; then
    echo "FAIL $top with a turned select: the proof passed"
    status=1
  elif grep -q 'unproven' "$work/${top}_bad.log"; then
    echo "pass $top with a turned select: not proven"
  else
    echo "FAIL $top with a turned select: the run failed without unproven cells"
    tail -5 "$work/${top}_bad.log"
    status=1
  fi
done <<LIST
bdec_trap_queue|-G DEPTH=$depth|assign want_next = trap_ready ? taken_want : held_want;|assign want_next = trap_ready ? held_want : taken_want;
bdec_completion_queue||assign count_next = cpl_ready ? (ready_advance|assign count_next = cpl_ready ? (held_advance
LIST
exit $status
