#!/usr/bin/env bash
# ============================================================================
# run.sh: supply check against good and bad joins
# ============================================================================
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

if ! command -v openroad > /dev/null; then
  echo "supply test: openroad not found"
  exit 1
fi

expect() {
  local want=$1 case=$2
  if CASE=$case SUPPLY_LOG=$work/$case.txt openroad -threads 1 -no_init -no_splash -exit \
      tests/cases/supply/check.tcl > "$work/$case.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [[ "$got" == "$want" ]]; then
    echo "supply test: $case: $want as expected ($(tail -n 1 "$work/$case.txt" 2>/dev/null))"
  else
    echo "supply test: MISS, $case: $got where $want was expected"
    tail -n 5 "$work/$case.log"
    failed=1
  fi
}

expect pass good
expect fail no_ground
expect fail one_cell
expect fail swapped
expect fail empty

if [[ $failed -ne 0 ]]; then
  echo "supply test: FAIL"
  exit 1
fi
echo "supply test: PASS"
