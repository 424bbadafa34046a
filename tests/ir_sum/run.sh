#!/usr/bin/env bash
# ============================================================================
# run.sh: drop-sum script against good and bad reports
# ============================================================================
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/ir_sum
failed=0

expect() {
  local want=$1
  shift
  if python3 scripts/ir_sum.py "$@" > /dev/null; then got=pass; else got=fail; fi
  if [[ "$got" == "$want" ]]; then
    echo "ir-sum test: $want as expected: $*"
  else
    echo "ir-sum test: MISS, $got where $want was expected: $*"
    failed=1
  fi
}

expect pass --tile $cases/tile_good.json --top $cases/top_good.json
expect fail --tile $cases/tile_good.json --top $cases/top_good.json --limit 1.7
expect fail --tile $cases/tile_good.json --top $cases/top_over.json
expect fail --tile $cases/tile_good.json --top $cases/top_unparsed.json
expect fail --tile $cases/tile_good.json --top $cases/top_not_run.json
expect fail --tile $cases/tile_good.json --top $cases/top_no_ir.json
expect fail --tile $cases/tile_good.json --top $cases/missing.json

if [[ $failed -ne 0 ]]; then
  echo "ir-sum tests: FAIL"
  exit 1
fi
echo "ir-sum tests: PASS"
