#!/usr/bin/env bash
# =====================================================================
# run_drill.sh        Drill test on released and drilled sources
# =====================================================================

set -euo pipefail
cd "$(dirname "$0")/../../.."

# Simulator command and options from the make include unless exported
make_value() {
    printf 'print:\n\t@echo $(%s)\n' "$1" | make -s -f tools/tools.mk -f - print
}
SIM=${SIM:-$(make_value SIM)}
SIM_FLAGS=${SIM_FLAGS:-$(make_value SIM_FLAGS)}

drill=${1:-}
case "$drill" in
    crc-seen) design=designs/slice-crc-seen.json ;;
    map-lock) design=designs/tile-map-lock.json ;;
    *)
        echo "usage: run_drill.sh crc-seen|map-lock" >&2
        exit 2
        ;;
esac
test_name=${drill//-/_}
folder=${BENCH_DIR:-build/drills/$drill}
rtl_patch=${RTL_PATCH:-eco/$drill/rtl.patch}
bench_patch=eco/$drill/bench.patch
for needed in design.json "$design" "$rtl_patch" "$bench_patch" tb/scan_clock_gate_cell.sv; do
    if [ ! -f "$needed" ]; then
        echo "run_drill: $needed is missing" >&2
        exit 2
    fi
done

# The drill's own run, as its design lists it
run=$(python3 -c 'import json, sys
runs = [r for r in json.load(open(sys.argv[1]))["bench"]["plusargs"] if r.split()[0] == "+test=" + sys.argv[2]]
print(runs[0] if len(runs) == 1 else "")' "$design" "$test_name")
if [ -z "$run" ]; then
    echo "run_drill: $design has no single +test=$test_name run" >&2
    exit 2
fi

# Trees from the committed sources and the working-tree patches
rm -rf "$folder"
mkdir -p "$folder"
sed 's/module scan_clock_gate_cell/module ICGx1_ASAP7_75t_R/' tb/scan_clock_gate_cell.sv > "$folder/gate_cell.sv"

build_tree() {
    local tree=$folder/$1
    shift
    mkdir -p "$tree"
    git archive HEAD rtl model tb | tar -x -C "$tree"
    for patch_file in "$@"; do
        if ! patch -d "$tree" -p1 -s -N --no-backup-if-mismatch < "$patch_file"; then
            echo "run_drill: $patch_file does not apply" >&2
            exit 2
        fi
    done
    {
        python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]' |
            while read -r file; do echo "$tree/rtl/$(basename "$file")"; done
        echo "$tree/model/fakeregfile_128x64.sv"
        echo "$folder/gate_cell.sv"
        python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]' |
            while read -r file; do echo "$tree/$file"; done
    } > "$tree.f"
}

build_tree released "$bench_patch"
build_tree drilled "$rtl_patch" "$bench_patch"

# A run that stops before the bench gives its verdict is an error
verdict() {
    local tree=$1 log=$folder/$1.log
    local flags=${SIM_FLAGS//@TOP@/tb_tile}
    flags=${flags//@LIST@/$folder/$tree.f}
    # shellcheck disable=SC2086
    if $SIM $flags $run > "$log" 2>&1 && grep -qx "BENCH PASS" "$log"; then
        echo pass
    elif grep -q "^NOTE test $test_name " "$log" && grep -q "^BENCH FAIL" "$log"; then
        echo fail
    else
        echo error
    fi
}

released=$(verdict released)
drilled=$(verdict drilled)
echo "$test_name released: $released"
echo "$test_name drilled: $drilled"
if [ "$released" != fail ] || [ "$drilled" != pass ]; then
    exit 1
fi
