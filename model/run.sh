#!/bin/sh
# ===========================================================================
# run.sh
# Generate, compile and check the receive models
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="${MODEL_BUILD:-$root/build/model}"
threads=4
limit=300

if [ $# -eq 0 ]; then
    set -- "$root/model/rx_rules.m" "$root/model/rx_pipeline.m"
fi

for tool in rumur cc timeout ${MODEL_CPUS:+taskset}; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

mkdir -p "$build" || exit 1

status=0
for model in "$@"; do
    name=$(basename "$model" .m)
    log="$build/$name.log"

    if ! rumur --threads "$threads" --output "$build/$name.c" "$model"; then
        echo "FAIL: $name does not generate"
        status=1
        continue
    fi

    if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "FAIL: $name does not compile"
        status=1
        continue
    fi

    # MODEL_CPUS pins the verifier's threads, for shared machines
    start=$(date +%s)
    if [ -n "${MODEL_CPUS:-}" ]; then
        timeout "$limit" taskset -c "$MODEL_CPUS" "$build/$name" > "$log" 2>&1
    else
        timeout "$limit" "$build/$name" > "$log" 2>&1
    fi
    code=$?
    seconds=$(( $(date +%s) - start ))

    # Only a clean exit with the verifier's own pass line counts
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
    if [ "$code" -eq 124 ]; then
        echo "FAIL: $name ran past $limit s"
        status=1
    elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log" || grep -q 'not hit' "$log"; then
        echo "FAIL: $name (exit $code), see $log"
        grep -E 'Assertion failed|Invariant|liveness property|read of undefined|out-of-range|not hit|deadlock' "$log" | grep -v 'thread [0-9]' | head -n 5
        status=1
    else
        echo "PASS: $name, $(echo $summary | sed "s/ in .*//"), ${seconds} s wall"
    fi
done

exit $status
