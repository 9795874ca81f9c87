#!/bin/bash
# The scan shift check must pass three short stitched chains and reject them
# once one link is broken
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/scan_shift_small
work=build/own/scan_shift_small
rm -rf "$work"
mkdir -p "$work"
status=0

if python3 signoff/scan_shift/scan_shift.py $case/netlist.v --chains $case/scan_chains.txt \
    --hold core_rst_n=1 --out "$work/good" > "$work/good.log" 2>&1; then
  echo "pass stitched chains: accepted"
else
  echo "FAIL stitched chains: rejected"
  tail -5 "$work/good.log"
  status=1
fi

# The third flop of chain 1 takes its own output, as before stitching
sed 's/\.SI(scan_link_b)/.SI(\\u_b.state[2] )/' $case/netlist.v > "$work/broken.v"
if cmp -s $case/netlist.v "$work/broken.v"; then
  echo "FAIL broken link: the netlist edit did not apply"
  exit 1
fi
if python3 signoff/scan_shift/scan_shift.py "$work/broken.v" --chains $case/scan_chains.txt \
    --hold core_rst_n=1 --out "$work/broken" > "$work/broken.log" 2>&1; then
  echo "FAIL broken link: the check passed"
  status=1
elif ! grep -q '^chain 1: .*broken' "$work/broken.log" || ! grep -q '^chain 1: scan_out' "$work/broken.log"; then
  echo "FAIL broken link: rejected without a trace and a shift mismatch on chain 1"
  status=1
else
  echo "pass broken link: rejected"
fi
exit $status
