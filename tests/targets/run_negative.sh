#!/bin/bash
# The floorplan and scan check must fail on a tile with a pin on the wrong
# edge, a broken chain and a routing layer above M6.
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=build/rename_tile/results/3_place.odb
work=build/checks/targets_negative
mkdir -p "$work"
if [ ! -f "$placed" ]; then
  echo "NEGATIVE FAIL: $placed is missing"
  exit 1
fi

openroad -python -exit tests/targets/break_tile.py "$placed" "$work/broken.odb" > "$work/break.log" 2>&1 || { cat "$work/break.log"; exit 1; }
sed 's/^export MAX_ROUTING_LAYER.*/export MAX_ROUTING_LAYER = M7/' flow/rename_tile/config.mk > "$work/config.mk"

openroad -python -exit scripts/check_targets.py --level rename_tile --odb "$work/broken.odb" --config "$work/config.mk" > "$work/check.log" 2>&1
status=$?
for expected in "FAIL pin res_" "FAIL MAX_ROUTING_LAYER is M7" "flops in no chain" "TARGETS FAIL"; do
  if ! grep -q "$expected" "$work/check.log"; then
    echo "NEGATIVE FAIL: no '$expected' in $work/check.log"
    exit 1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "NEGATIVE FAIL: the check passed a broken tile"
  exit 1
fi
echo "NEGATIVE PASS: the check failed the broken tile as expected"
