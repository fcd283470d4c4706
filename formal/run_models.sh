#!/usr/bin/env bash
# =====================================================================
# run_models.sh        Check the link and release protocol models
# =====================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/formal"
mkdir -p "$work"

if ! command -v rumur >/dev/null; then
    echo "run_models: rumur is not installed (Debian package rumur)" >&2
    exit 1
fi
cc=${CC:-cc}
limit=300
passed=0
failed=0

# ---------------------------------------------------------------------
# One run: model, fault number, deadlock mode, expected error or "pass",
# and an elastic buffer depth other than the model's own
# ---------------------------------------------------------------------

check() {
    local model=$1 fault=$2 deadlock=$3 expect=$4 depth=${5:-}
    local name=$model
    [ "$fault" = 0 ] || name=${model}_fault$fault
    [ -z "$depth" ] || name=${name}_depth$depth
    local source="$work/$name.m"
    local log="$work/$name.log"
    local verdict="fail"
    local start=$SECONDS
    : > "$log"

    # Seeded faults are switched in a build copy, never in the model itself.
    sed "s/^\(  FAULT *: \)0;/\1$fault;/" "$root/formal/$model.m" > "$source"
    if [ -n "$depth" ]; then
        sed -i "s/^\(  EB_DEPTH *: \)[0-9]*;/\1$depth;/" "$source"
    fi
    if ! grep -q "^  FAULT *: $fault;" "$source"; then
        echo "$name: FAULT switch not found" > "$log"
    elif [ -n "$depth" ] && ! grep -q "^  EB_DEPTH *: $depth;" "$source"; then
        echo "$name: EB_DEPTH not found" > "$log"
    elif ! rumur --threads 2 --deadlock-detection "$deadlock" \
            --set-capacity 268435456 --colour off \
            --output "$work/$name.c" "$source" >> "$log" 2>&1; then
        echo "$name: model generation failed" >> "$log"
    elif ! "$cc" -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" \
            -lpthread >> "$log" 2>&1; then
        echo "$name: compilation failed" >> "$log"
    else
        local status=0
        timeout "$limit" "$work/$name" > "$log" 2>&1 || status=$?
        if [ "$status" = 124 ]; then
            echo "$name: stopped after $limit s" >> "$log"
        elif [ "$expect" = pass ]; then
            if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
                verdict="pass"
            fi
        elif [ "$status" != 0 ] && grep -q "$expect" "$log"; then
            verdict="pass"
        fi
    fi

    local states
    states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$log" | tail -1 | cut -d' ' -f1)
    printf "%-28s %-4s %10s states %5d s   expects %s\n" \
        "$name" "$verdict" "${states:-?}" $((SECONDS - start)) "$expect"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        grep -v "states explored in\|liveness constraints" "$log" | tail -20 >&2 || true
    fi
}

# ---------------------------------------------------------------------
# Models as specified
# ---------------------------------------------------------------------

check link_messages    0 stuck pass
check release_pipeline 0 off   pass
check release_pipeline 0 off   pass 6

# ---------------------------------------------------------------------
# Seeded faults, each of which must be caught
# ---------------------------------------------------------------------

check link_messages    1 stuck "release without row credit"
check link_messages    2 stuck "deadlock"
check link_messages    3 stuck "link credits conserved"
check release_pipeline 1 off   "one flit a cycle sustained"
check release_pipeline 2 off   "one flit a cycle sustained"
check release_pipeline 3 off   "elastic buffer overflow"
check release_pipeline 4 off   "one flit a cycle sustained"

echo "models: $passed passed, $failed failed"
[ "$failed" = 0 ]
