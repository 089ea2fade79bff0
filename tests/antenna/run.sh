#!/usr/bin/env bash
# the strict antenna check on small layouts: each must give its expected verdict
set -uo pipefail
cd "$(dirname "$0")/../.."
out="${1:-build/antenna_selftest}"
rm -rf "$out"
mkdir -p "$out"
python="${PYTHON_EXE:-python3}"
"$python" tests/antenna/layouts.py "$out" || { echo "FAIL antenna self-test: layouts not written"; exit 1; }

status=0
expect() {
  local verdict="$1"
  local layout="$2"
  python3 scripts/antenna_strict.py "$out/$layout.gds" --top top --out "$out/$layout" --name "$layout" --threads 1 \
    > "$out/$layout.txt" 2>&1
  local code=$?
  cat "$out/$layout.txt"
  if [ "$verdict" = pass ] && [ "$code" -eq 0 ] && grep -q "^PASS antenna_strict" "$out/$layout.txt"; then return; fi
  if [ "$verdict" = fail ] && [ "$code" -ne 0 ] && grep -q "^FAIL antenna_strict" "$out/$layout.txt"; then return; fi
  echo "FAIL antenna self-test: $layout should $verdict"
  status=1
}

expect fail bare
expect pass diode
expect fail joined_above
expect pass marginal
expect fail missing
[ "$status" -eq 0 ] && echo "PASS antenna self-test"
exit $status
