#!/usr/bin/env bash
# ============================================================================
# run.sh: stage hashes against a second checkout on one build folder
# ============================================================================
# Two copies of the stage script stand for two checkouts in different
# folders that share one build folder, as build/ links to a cache. A stage
# made from the first must be found current from the second, although its
# command names each checkout's own path; a changed input must make it
# run again. The second case is the bad input: it must rerun.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

for name in first second; do
  mkdir -p "$work/$name/flow/common" "$work/$name/src"
  cp flow/common/stage.sh "$work/$name/flow/common/stage.sh"
  echo "input" > "$work/$name/src/in.txt"
  ln -s "$work/cache" "$work/$name/build"
done
mkdir -p "$work/cache"

run_stage() {
  # Runs the stage in checkout $1 and prints whether it ran.
  local checkout=$work/$1
  (cd "$checkout" && sh flow/common/stage.sh build/out.txt build/out.log src/in.txt -- \
      sh -c "cp $checkout/src/in.txt $checkout/build/out.txt") | head -n 1 | cut -d ' ' -f 1
}

expect() {
  local want=$1 got=$2 what=$3
  if [[ "$got" == "$want" ]]; then
    echo "stage test: $what: '$got' as expected"
  else
    echo "stage test: MISS, $what: '$got' where '$want' was expected"
    failed=1
  fi
}

expect making "$(run_stage first)" "first checkout, empty build folder"
expect build/out.txt "$(run_stage first)" "first checkout again"
expect build/out.txt "$(run_stage second)" "second checkout, same build folder"
echo "changed" > "$work/second/src/in.txt"
expect making "$(run_stage second)" "second checkout, changed input"
if [[ -s "$work/cache/stage_times.tsv" ]]; then
  echo "stage test: stage_times.tsv written"
else
  echo "stage test: MISS, no stage_times.tsv"
  failed=1
fi

if [[ $failed -ne 0 ]]; then
  echo "stage test: FAILED"
  exit 1
fi
echo "stage test: passed"
