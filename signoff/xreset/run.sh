#!/bin/bash
# Four-state reset simulation of the RTL in Icarus
# Usage: run.sh [--out DIR] [--replace DIR] [+cycles=N], where files in the
# --replace folder stand in for the RTL files of the same name
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/own/xreset
replace=""
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --replace) replace=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "unknown argument $1"; echo FAIL; exit 2 ;;
  esac
done
mkdir -p "$out"

sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [ -n "$replace" ] && [ -f "$replace/$(basename "$file")" ]; then
    sources+=("$replace/$(basename "$file")")
  else
    sources+=("$file")
  fi
done

if ! iverilog -g2012 -o "$out/xreset.vvp" -s bdec_xreset_tb signoff/xreset/bdec_xreset_tb.v \
    signoff/xreset/icg_model.v "${sources[@]}" tb/models/*.v > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo FAIL
  exit 1
fi
vvp -n "$out/xreset.vvp" "${plusargs[@]}" > "$out/xreset.log" 2>&1
grep -v '^ERROR\|^ *Time:\|\$finish\|^PASS$\|^FAIL$' "$out/xreset.log" | head -40

# RTL assertions count as faults too, since an X condition fails them
assertions=$(grep -c '^ERROR' "$out/xreset.log")
if [ "$assertions" -gt 0 ]; then
  grep -m 5 '^ERROR' "$out/xreset.log"
  echo "$assertions assertion failures"
fi
if [ "$assertions" -eq 0 ] && [ "$(grep -v '\$finish' "$out/xreset.log" | tail -1)" = PASS ]; then
  echo PASS
  exit 0
fi
echo FAIL
exit 1
