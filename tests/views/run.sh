#!/usr/bin/env bash
# ==========================================================================
# run.sh: each view check on a spoilt view and on the good one
# ==========================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

views=${VIEWS_OUT:-build/views}
work=${VIEWS_WORK:-${views}_work}
tile_views=${VIEWS_TILE_VIEWS:-build/stx_tile/views}
threads=${VIEWS_THREADS:-2}
scratch=$work/test
failures=0

if [[ ! -d "$views" ]]; then
    echo "views test: FAIL: $views is missing (make views)"
    exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"

# ---- cases
# A case is a copy of the views folder, linked file by file, with one view
# spoilt by tests/views/spoil.py.
make_case() {
    local name=$1 kind=$2 file=$3
    mkdir -p "$scratch/$name"
    for path in "$views"/*; do
        ln -s "$(realpath "$path")" "$scratch/$name/$(basename "$path")"
    done
    rm "$scratch/$name/$file"
    python3 tests/views/spoil.py "$kind" "$views/$file" "$scratch/$name/$file" || return 1
}

# check NAME EXPECTED FOLDER MARK CHECK_ARGUMENTS...: the check must end as
# expected, and a failure must name MARK.
check() {
    local name=$1 expected=$2 folder=$3 mark=$4
    shift 4
    local log=$scratch/$name.log
    python3 scripts/check_views.py --views "$folder" --work "$work" --tile-views "$tile_views" \
        --threads "$threads" --label "test_$name" "$@" > "$log" 2>&1
    local status=$?
    local result=pass
    if [[ $status -ne 0 ]]; then
        result=fail
    fi
    if [[ $result != "$expected" ]]; then
        echo "views test: FAIL $name: the check ended $result, $expected expected (log $log)"
        failures=$((failures + 1))
    elif [[ $result == fail ]] && ! grep -q -- "$mark" "$log"; then
        echo "views test: FAIL $name: the check failed without naming $mark (log $log)"
        failures=$((failures + 1))
    else
        echo "views test: $name ends $result as expected"
        grep -m 3 "check_views: FAIL" "$log" | sed 's/^/    /'
    fi
}

# ---- pin order
make_case moved_pin pin stx_top.lef || failures=$((failures + 1))
check pins_good      pass "$views"            -         --only pins
check pins_moved_pin fail "$scratch/moved_pin" col_sof  --only pins

# ---- abstract and netlist
make_case dropped_pin lef stx_top.lef || failures=$((failures + 1))
check link_good        pass "$views"              -          --only link
check link_dropped_pin fail "$scratch/dropped_pin" stx_ready --only link

# ---- Liberty
make_case dropped_arc arc stx_top_fast.lib || failures=$((failures + 1))
check liberty_good        pass "$views"              -         --only liberty --corners fast
check liberty_dropped_arc fail "$scratch/dropped_arc" "col_valid: none" --only liberty --corners fast

# ---- standalone SDC
make_case moved_budget sdc stx_top.func.sdc || failures=$((failures + 1))
check sdc_good         pass "$views"               -         --only sdc --modes func --original "$work/sdc"
check sdc_moved_budget fail "$scratch/moved_budget" "max col_data" --only sdc --modes func --original "$work/sdc"

if [[ $failures -ne 0 ]]; then
    echo "VIEWS TEST FAIL ($failures)"
    exit 1
fi
echo "VIEWS TEST PASS"
