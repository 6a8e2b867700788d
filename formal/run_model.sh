#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_model.sh : build and run one rumur check, judge its output
# ----------------------------------------------------------------------------
#
# usage: run_model.sh <model.m> <variant> <build dir> <time-out s> <expect>
# expect is "pass", "error" for any error, or the message a variant must give.
# rumur verifiers exit 0 even when they report an error, so the verdict is
# taken from the printed status only.

set -u -o pipefail

model=$1
variant=$2
build=$3
limit=$4
expect=$5

if ! command -v rumur >/dev/null 2>&1; then
    echo "formal: rumur not found (Debian: apt-get install rumur)" >&2
    exit 2
fi
mkdir -p "$build"
name=$(basename "$model" .m)_v$variant
log=$build/$name.log

# variant constant
sed "s/^  VARIANT     : 0;/  VARIANT     : $variant;/" "$model" > "$build/$name.m"
if ! grep -q "^  VARIANT     : $variant;" "$build/$name.m"; then
    echo "formal: VARIANT line not found in $model" >&2
    exit 2
fi

# Single thread for variants with a safety error, so the first error found
# is the same every run. A liveness miss needs the whole space either way.
# MODEL_THREADS caps the others (0, every core, by default).
threads=${MODEL_THREADS:-0}
[ "$expect" != pass ] && [[ "$expect" != *liveness* ]] && [[ "$expect" != *"not hit"* ]] && threads=1

rumur --pack-state off --threads $threads --output "$build/$name.c" "$build/$name.m" || exit 2
gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 2

start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
    echo "formal: $name FAILED, time-out after $limit s" >&2
    exit 1
fi

explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$log" | tail -1 | sed 's/^[[:space:]]*//')
if [ -z "$explored" ]; then
    echo "formal: $name FAILED, no state count in $log (exit $status)" >&2
    exit 1
fi

if grep -q '^[[:space:]]*No error found\.' "$log"; then
    verdict=pass
elif grep -qE '^[[:space:]]*[0-9]+ error\(s\) found\.' "$log"; then
    verdict=error
else
    echo "formal: $name FAILED, no status line in $log" >&2
    exit 1
fi
message=$(grep -A2 'error trace for the error:' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
[ -z "$message" ] && message=$(grep -m1 -E 'violated:|not hit' "$log" | sed 's/^[[:space:]]*//')

echo "formal: $name: $verdict, $explored (wall $elapsed s)"
[ "$verdict" = error ] && echo "formal: $name: $message"

if [ "$expect" = pass ]; then
    [ "$verdict" = pass ] && exit 0
    echo "formal: $name FAILED, see $log" >&2
    exit 1
fi
if [ "$verdict" = error ] && { [ "$expect" = error ] || [[ "$message" == *"$expect"* ]]; }; then
    exit 0
fi
echo "formal: $name FAILED, expected \"$expect\", see $log" >&2
exit 1
