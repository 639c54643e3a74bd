#!/usr/bin/env bash
set -uo pipefail

out=$1
seed=$2
json=$3
lpf=$4
# the global clock order always, the floorplan when a fifth argument names it
preplace=(--pre-place "$(dirname "$0")/globals.py")
[[ -n ${5:-} ]] && preplace+=(--pre-place "$5")
mkdir -p "$out"
rm -f "$out/status" "$out/report.json" "$out/routed.json" "$out/jolof.config" "$out/pnr.log" "$out/pnr.out"

start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$json" --lpf "$lpf" --seed "$seed" \
  "${preplace[@]}" \
  --placer static --router router1 \
  --textcfg "$out/jolof.config" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --log "$out/pnr.log" > "$out/pnr.out" 2>&1
status=$?
echo "exit $status seconds $(( $(date +%s) - start )) seed $seed" > "$out/status"
exit 0
