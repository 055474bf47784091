#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_OUT:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
only=${MODEL_RUNS:-}
mkdir -p "$out"

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: $tool not found (apt-get install -y rumur)" >&2
        exit 2
    fi
done

results=$out/results.txt
printf '%-28s %10s %8s  %-8s %s\n' run states seconds verdict detail > "$results"
unexpected=0

# run NAME MODEL THREADS EXPECT MODE [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the one property that must fail. MODE
# "first" stops at the first error and keeps its trace; "all" goes on past
# every error and requires each of them to be EXPECT.
run() {
    local name=$1 model=$2 run_threads=$3 expect=$4 mode=$5
    shift 5
    if [ -n "$only" ] && ! [[ $name =~ $only ]]; then
        return
    fi
    local source=$out/$name.m log=$out/$name.log
    cp "$here/$model" "$source"

    local setting constant value
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant: [0-9]*;" "$source"; then
            record "$name" - - FAIL "constant $constant not found in $model"
            return
        fi
        sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$source"
    done

    local options=(--threads "$run_threads" --pack-state off)
    if [ "$mode" = all ]; then
        options+=(--max-errors 2000000000 --counterexample-trace off)
    fi
    if ! rumur "${options[@]}" "$source" -o "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
        record "$name" - - FAIL "rumur failed, see $name.rumur.log"
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        record "$name" - - FAIL "cc failed, see $name.cc.log"
        return
    fi

    local start end rc seconds states
    start=$(date +%s.%N)
    timeout "$limit" "$out/$name" > "$log" 2>&1
    rc=$?
    end=$(date +%s.%N)
    seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired in .*/\1/p' "$log" | tail -n 1)
    [ -n "$states" ] || states=-

    if [ "$rc" -eq 124 ]; then
        record "$name" "$states" "$seconds" FAIL "time-out after $limit s"
        return
    fi
    if [ "$states" = - ]; then
        record "$name" - "$seconds" FAIL "no state count in $name.log (exit $rc)"
        return
    fi

    # one line per error: the line after each trace heading, and liveness
    local errors=$out/$name.errors
    awk '/error trace for the error:/ { take = 1; next }
         take && NF { sub(/^[ \t]+/, ""); print; take = 0 }
         /liveness property .* violated/ { sub(/^[ \t]+/, ""); print }' "$log" > "$errors"
    local count other
    count=$(wc -l < "$errors")

    if [ "$expect" = pass ]; then
        if [ "$rc" -eq 0 ] && [ "$count" -eq 0 ] && grep -q 'No error found' "$log"; then
            record "$name" "$states" "$seconds" pass "no error"
        else
            record "$name" "$states" "$seconds" FAIL "$(head -n 1 "$errors") (exit $rc)"
        fi
        return
    fi

    # the verifier exits 0 when it stops short of --max-errors, so the
    # error count in its status line decides an "all" run
    local reported failed=0
    other=$(grep -vcF -- "$expect" "$errors")
    reported=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) error(s) found.*/\1/p' "$log" | tail -n 1)
    if [ "$mode" = first ] && [ "$rc" -eq 0 ]; then
        failed=1
    fi
    if [ "$reported" != "$count" ]; then
        failed=1
    fi
    if [ "$failed" -eq 0 ] && [ "$count" -ge 1 ] && [ "$other" -eq 0 ]; then
        if [ "$mode" = first ]; then
            sed -n '/error trace for the error:/,/End of the error trace/p' "$log" \
                | grep -v ':Undefined$' > "$out/$name.trace"
            record "$name" "$states" "$seconds" expected "$expect"
        else
            record "$name" "$states" "$seconds" expected "$count errors, all: $expect"
        fi
    else
        record "$name" "$states" "$seconds" FAIL "wanted '$expect', got '$(grep -vF -- "$expect" "$errors" | head -n 1)' (exit $rc, $count errors)"
    fi
}

record() {
    printf '%-28s %10s %8s  %-8s %s\n' "$1" "$2" "$3" "$4" "$5" | tee -a "$results"
    if [ "$4" = FAIL ]; then
        unexpected=$((unexpected + 1))
    fi
}

data='data: results and table agree with the reference'

# cycle model of the pipeline, 2 keys, 4 buckets, level 1 to 2
run pipeline_eco        shard_pipeline.m "$threads" pass first DELETE_MODE=1
run pipeline_eco_stash  shard_pipeline.m "$threads" pass first DELETE_MODE=1 SLOTS=1
run pipeline_eco_no_load_hold shard_pipeline.m "$threads" pass first DELETE_MODE=1 LOAD_HOLD=0
run pipeline_frozen     shard_pipeline.m 1 "$data" first DELETE_MODE=0
run pipeline_frozen_all shard_pipeline.m "$threads" "$data" all DELETE_MODE=0
run pipeline_frozen_memory_copy shard_pipeline.m 1 "$data" first DELETE_MODE=0 WINDOW_WRITERS=0
run pipeline_clear_only shard_pipeline.m 1 "$data" first DELETE_MODE=2

# each fault breaks one planned rule, so its check must be seen to fail
run pipeline_fault1 shard_pipeline.m 1 'ownership: no read and write on one macro edge' first FAULT=1
run pipeline_fault2 shard_pipeline.m 1 'index: split record agrees with the index level' first FAULT=2
run pipeline_fault3 shard_pipeline.m 1 "$data" first FAULT=3
run pipeline_fault4 shard_pipeline.m 1 "$data" first FAULT=4
run pipeline_fault5 shard_pipeline.m 1 'order: responses leave in issue order' first FAULT=5
run pipeline_fault6 shard_pipeline.m 1 'deadlock' first FAULT=6
run pipeline_fault7 shard_pipeline.m 1 'ownership: one writer per bucket' first FAULT=7

# message model, 2 keys, 2 buckets, level 0 to 1
run messages_eco        shard_messages.m "$threads" pass first DELETE_MODE=1
run messages_frozen     shard_messages.m 1 "$data" first DELETE_MODE=0
run messages_frozen_all shard_messages.m "$threads" "$data" all DELETE_MODE=0
run messages_fault1 shard_messages.m 1 'message: mover got an unexpected high write' first FAULT=1
run messages_fault2 shard_messages.m 1 'ownership: one writer per bucket' first FAULT=2

if [ "$unexpected" -ne 0 ]; then
    echo "run_models: $unexpected unexpected result(s), see $results"
    exit 1
fi
echo "run_models: every run gave its expected result, see $results"
