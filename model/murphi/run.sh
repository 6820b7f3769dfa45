#!/usr/bin/env bash
# ==========================================================================
# run.sh: build and run the Murphi protocol models
# ==========================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$repo/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=4

passed=0
failed=0

mkdir -p "$build"

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL rumur not found (apt-get install rumur)"
    echo "0 passed, 1 failed"
    exit 1
fi

# --------------------------------------------------------------------------
# One run: name, model, expected result, constant overrides
# --------------------------------------------------------------------------
# The expected result is "pass", or the text of the error that the run must
# find. A run that must fail keeps a known counterexample reproducible.

run() {
    local name=$1 model=$2 expect=$3
    shift 3
    local dir=$build/$name
    mkdir -p "$dir"
    cp "$here/$model.m" "$dir/$name.m"

    local setting key value
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        if ! grep -qE "^  $key +:" "$dir/$name.m"; then
            echo "FAIL $name: no constant $key in $model.m"
            failed=$((failed + 1))
            return
        fi
        sed -i -E "s/^(  $key +): [^;]+;/\1: $value;/" "$dir/$name.m"
    done

    if ! rumur --deadlock-detection stuck --threads $threads \
            "$dir/$name.m" --output "$dir/$name.c" >"$dir/rumur.log" 2>&1; then
        echo "FAIL $name: rumur could not translate the model (see $dir/rumur.log)"
        failed=$((failed + 1))
        return
    fi

    # -march=native is left out on purpose: gcc 12.2 miscompiles under it.
    if ! gcc -std=c11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread \
            >"$dir/gcc.log" 2>&1; then
        echo "FAIL $name: the verifier did not compile (see $dir/gcc.log)"
        failed=$((failed + 1))
        return
    fi

    local start=$SECONDS status
    timeout "$limit" "$dir/$name" >"$dir/$name.log" 2>&1
    status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -A2 "State Space Explored" "$dir/$name.log" | grep -oE "^[[:space:]]*[0-9]+ states" | grep -oE "[0-9]+")

    if [ $status -eq 124 ]; then
        echo "FAIL $name: over the limit of $limit s"
        failed=$((failed + 1))
    elif [ -z "$states" ]; then
        echo "FAIL $name: no state count in $dir/$name.log (exit $status)"
        failed=$((failed + 1))
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q "No error found" "$dir/$name.log"; then
            echo "PASS $name: $states states, $seconds s"
            passed=$((passed + 1))
        else
            echo "FAIL $name: $(grep -m1 -A2 'error trace for' "$dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
            failed=$((failed + 1))
        fi
    else
        if [ $status -ne 0 ] && grep -m1 -A2 "error trace for" "$dir/$name.log" | grep -qi -- "$expect"; then
            echo "PASS $name: counterexample found ($expect), $states states, $seconds s"
            passed=$((passed + 1))
        else
            echo "FAIL $name: expected the counterexample '$expect'"
            failed=$((failed + 1))
        fi
    fi
}

# --------------------------------------------------------------------------
# Message model
# --------------------------------------------------------------------------

tags="LOSSY=false NUM_QUEUES=2 NUM_TAGS=4 NUM_FLOWS=2 POSTS=3 NET_CAPACITY=16 CHECK_LIVENESS=false"
network="LOSSY=true NUM_QUEUES=1 NUM_TAGS=2 NUM_FLOWS=2 POSTS=3 NET_CAPACITY=8 FAULTS=2 EARLY_TIMEOUTS=false"
timeouts="LOSSY=true NUM_QUEUES=1 NUM_TAGS=2 NUM_FLOWS=1 POSTS=2 NET_CAPACITY=8 FAULTS=3 EARLY_TIMEOUTS=true"

run messages_tags     messages pass $tags
run messages_network  messages pass $network
run messages_timeouts messages pass $timeouts

run messages_no_reuse   messages "deadlock"                                    $tags REUSE_CHUNK_TAG=false
run messages_no_hold    messages "inner chunk without a next chunk"            $tags HOLD_UNLINKED_CHUNK=false
run messages_stall_tail messages pass                                          $tags KEEP_PENDING_TAIL=false
run messages_no_rearm   messages "second retransmission in one timeout period" $timeouts REARM_ON_EXPIRY=false

# --------------------------------------------------------------------------
# Ack pipeline model
# --------------------------------------------------------------------------

run ack_pipeline              ack_pipeline pass ACKS=5
run ack_pipeline_no_mask      ack_pipeline pass ACKS=4 WRITE_MASK=false
run ack_pipeline_short_window ack_pipeline "packet retired twice" ACKS=4 FORWARD_DEPTH=1
run ack_pipeline_landed_clock ack_pipeline "packet retired twice" ACKS=4 LANDED_MOVES_WITH_PIPELINE=false
run ack_pipeline_no_mt_bypass ack_pipeline "chunk done exactly"   ACKS=4 MT_FORWARD=false

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
