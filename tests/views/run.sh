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
levels=${VIEWS_TEST_LEVELS:-tile top}
scratch=$work/test
failures=0

# The tile's netlist and SPEF default to the copies in the views folder.
tile_inputs=()
if [[ -n "${VIEWS_TILE_NETLIST:-}" ]]; then
    tile_inputs+=(--tile-netlist "$VIEWS_TILE_NETLIST")
fi
if [[ -n "${VIEWS_TILE_SPEF:-}" ]]; then
    tile_inputs+=(--tile-spef "$VIEWS_TILE_SPEF")
fi

for folder in "$views" "$tile_views"; do
    if [[ ! -d "$folder" ]]; then
        echo "views test: FAIL: $folder is missing (make views)"
        exit 1
    fi
done
rm -rf "$scratch"
mkdir -p "$scratch"

# ---- cases
# A case is a copy of a views folder, linked file by file, with one view
# spoilt by tests/views/spoil.py.
make_case() {
    local name=$1 kind=$2 file=$3 source=${4:-$views} pin=${5:-}
    mkdir -p "$scratch/$name"
    for path in "$source"/*; do
        ln -s "$(realpath "$path")" "$scratch/$name/$(basename "$path")"
    done
    rm "$scratch/$name/$file"
    python3 tests/views/spoil.py "$kind" "$source/$file" "$scratch/$name/$file" $pin || return 1
}

# The early view made of the late one, under the early view's name.
make_early_case() {
    local name=$1 level=$2 source=$3
    mkdir -p "$scratch/$name"
    for path in "$source"/*; do
        ln -s "$(realpath "$path")" "$scratch/$name/$(basename "$path")"
    done
    rm "$scratch/$name/${level}_slow_early.lib"
    python3 tests/views/spoil.py early "$source/${level}_slow.lib" "$scratch/$name/${level}_slow_early.lib" || return 1
}

# check NAME EXPECTED FOLDER MARK CHECK_ARGUMENTS...: the check must end as
# expected, and a failure must name MARK.
check() {
    local name=$1 expected=$2 folder=$3 mark=$4
    shift 4
    local log=$scratch/$name.log
    python3 scripts/check_views.py --views "$folder" --work "$work" --tile-views "$tile_views" \
        "${tile_inputs[@]}" --threads "$threads" --label "test_$name" "$@" > "$log" 2>&1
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

# check_tile NAME EXPECTED FOLDER MARK CHECK_ARGUMENTS...: as check, on a
# copy of the tile's views folder.
check_tile() {
    local name=$1 expected=$2 folder=$3 mark=$4
    shift 4
    local saved=$tile_views
    tile_views=$folder
    check "$name" "$expected" "$views" "$mark" "$@"
    tile_views=$saved
}

# ---- tile's Liberty views
if [[ " $levels " == *" tile "* ]]; then
    tile_only=(--only liberty --levels tile --corners slow)
    make_case tile_dropped_arc arc stx_tile_slow.lib "$tile_views" iss_valid || failures=$((failures + 1))
    make_case tile_no_limit limit stx_tile_slow.lib "$tile_views" iss_valid || failures=$((failures + 1))
    make_early_case tile_late_early stx_tile "$tile_views" || failures=$((failures + 1))
    make_case tile_short_arcs derate stx_tile_slow.lib "$tile_views" || failures=$((failures + 1))
    make_case tile_wide_inputs wide stx_tile_slow.lib "$tile_views" || failures=$((failures + 1))
    make_case tile_heavy_outputs load stx_tile_slow.lib "$tile_views" || failures=$((failures + 1))
    check_tile tile_liberty_good  pass "$tile_views"                  -                     "${tile_only[@]}"
    check_tile tile_dropped_arc   fail "$scratch/tile_dropped_arc"    "from max iss_valid"  "${tile_only[@]}"
    check_tile tile_no_limit      fail "$scratch/tile_no_limit"       "iss_valid has no max_transition" "${tile_only[@]}"
    check_tile tile_late_early    fail "$scratch/tile_late_early"     "to min"              "${tile_only[@]}"
    check_tile tile_short_arcs    fail "$scratch/tile_short_arcs"     "to max"              "${tile_only[@]}"
    check_tile tile_wide_inputs   fail "$scratch/tile_wide_inputs"    "over its max_slew"   "${tile_only[@]}"
    check_tile tile_heavy_outputs fail "$scratch/tile_heavy_outputs"  "over its max_slew"   "${tile_only[@]}"
fi

if [[ " $levels " == *" top "* ]]; then

    # ---- pin order
    make_case moved_pin pin stx_top.lef || failures=$((failures + 1))
    check pins_good      pass "$views"            -         --only pins
    check pins_moved_pin fail "$scratch/moved_pin" col_sof  --only pins

    # ---- abstract and netlist
    make_case dropped_pin lef stx_top.lef || failures=$((failures + 1))
    check link_good        pass "$views"              -          --only link
    check link_dropped_pin fail "$scratch/dropped_pin" stx_ready --only link

    # ---- top's Liberty views
    top_only=(--only liberty --levels top --corners fast)
    make_case dropped_arc arc stx_top_fast.lib || failures=$((failures + 1))
    make_case no_limit limit stx_top_fast.lib "$views" col_valid || failures=$((failures + 1))
    make_case short_arcs derate stx_top_fast.lib || failures=$((failures + 1))
    check liberty_good        pass "$views"              -                 "${top_only[@]}"
    check liberty_dropped_arc fail "$scratch/dropped_arc" "from max col_valid" "${top_only[@]}"
    check liberty_no_limit    fail "$scratch/no_limit"    "col_valid has no max_transition" "${top_only[@]}"
    check liberty_short_arcs  fail "$scratch/short_arcs"  "to max"           "${top_only[@]}"

    # ---- standalone SDC
    make_case moved_budget sdc stx_top.func.sdc || failures=$((failures + 1))
    check sdc_good         pass "$views"               -         --only sdc --modes func --original "$work/sdc"
    check sdc_moved_budget fail "$scratch/moved_budget" "max col_data" --only sdc --modes func --original "$work/sdc"
fi

if [[ $failures -ne 0 ]]; then
    echo "VIEWS TEST FAIL ($failures)"
    exit 1
fi
echo "VIEWS TEST PASS"
