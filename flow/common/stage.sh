#!/bin/sh
# ==========================================================================
# stage.sh: run a flow stage when its inputs' content changes
# ==========================================================================
# Usage: stage.sh OUTPUT LOG INPUT... -- COMMAND...
# The hash of the command and of every input is kept in OUTPUT.hash. The
# stage runs again when that hash differs or OUTPUT is missing. The
# checkout's own path is taken out of the command before hashing, so that
# a checkout in another folder finds the same stages current on the same
# build folder. Each stage's time is added to stage_times.tsv in the
# folder of its output.

set -eu

output=$1
log=$2
shift 2

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ $# -lt 2 ]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "stage.sh: $output needs $file, which is missing" >&2
        exit 1
    fi
done

# The checkout is the folder two levels above this script, under its
# given and its physical path; the make files name it by $(abspath).
checkout=$(cd "$(dirname "$0")/../.." && pwd)
checkout_physical=$(cd "$checkout" && pwd -P)
command_text=$(printf '%s\n' "$*" | sed -e "s|$checkout_physical|<checkout>|g" -e "s|$checkout|<checkout>|g")
hash=$( { printf '%s\n' "$command_text"; sha256sum $inputs | sed -e "s|$checkout_physical|<checkout>|g" -e "s|$checkout|<checkout>|g"; } \
       | sha256sum | cut -d ' ' -f 1)
if [ -f "$output" ] && [ -f "$output.hash" ] && [ "$(cat "$output.hash")" = "$hash" ]; then
    echo "$output is up to date"
    exit 0
fi

mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$output.hash"
echo "making $output (log $log)"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "stage.sh: $output failed, see $log" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "stage.sh: the command ended without writing $output, see $log" >&2
    exit 1
fi
echo "$hash" > "$output.hash"
seconds=$(( $(date +%s) - start ))
printf '%s\t%s\t%s\n' "$(date -u +%Y-%m-%dT%H:%M:%SZ)" "$output" "$seconds" >> "$(dirname "$output")/stage_times.tsv"
echo "made $output in $seconds s"
