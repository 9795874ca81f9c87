#!/bin/bash
# The reset check must fail when the ingress credit count loses its reset
set -u
cd "$(dirname "$0")/../../.."
work=build/own/xreset_lost_reset
rm -rf "$work"
mkdir -p "$work/rtl"

sed '/in_flight <= 5.d0;/d' rtl/bdec_ingress.v > "$work/rtl/bdec_ingress.v"
if cmp -s rtl/bdec_ingress.v "$work/rtl/bdec_ingress.v"; then
  echo "FAIL the in_flight reset was not found in rtl/bdec_ingress.v"
  exit 1
fi

if signoff/xreset/run.sh --out "$work" --replace "$work/rtl" > "$work/run.log" 2>&1; then
  echo "FAIL lost reset: the check passed"
  exit 1
fi
if ! grep -q 'after reset: req_ready = ' "$work/run.log"; then
  echo "FAIL lost reset: the check failed without an unknown req_ready"
  tail -5 "$work/run.log"
  exit 1
fi
echo "pass lost reset: rejected"
