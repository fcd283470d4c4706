#!/usr/bin/env bash
# =====================================================================
# run_cases.sh        Overrun cases one run each
# =====================================================================

set -euo pipefail
cd "$(dirname "$0")/../../.."

# Simulator command and options from the make include unless exported
make_value() {
    printf 'print:\n\t@echo $(%s)\n' "$1" | make -s -f tools/tools.mk -f - print
}
SIM=${SIM:-$(make_value SIM)}
SIM_FLAGS=${SIM_FLAGS:-$(make_value SIM_FLAGS)}

folder=${BENCH_DIR:-build/overrun_cases}
seed=${SEED:-31}
for needed in design.json tb/scan_clock_gate_cell.sv; do
    if [ ! -f "$needed" ]; then
        echo "run_cases: $needed is missing" >&2
        exit 2
    fi
done

# Tree from the committed sources, since the bench may be edited in place
rm -rf "$folder"
mkdir -p "$folder/tree"
git archive HEAD rtl model tb | tar -x -C "$folder/tree"

# The clock gate wrapper instantiates the library cell by name
sed 's/module scan_clock_gate_cell/module ICGx1_ASAP7_75t_R/' tb/scan_clock_gate_cell.sv > "$folder/gate_cell.sv"

# Sources in the order of design.json
{
    python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]' |
        while read -r file; do echo "$folder/tree/rtl/$(basename "$file")"; done
    echo "$folder/tree/model/fakeregfile_128x64.sv"
    echo "$folder/gate_cell.sv"
    python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]' |
        while read -r file; do echo "$folder/tree/$file"; done
} > "$folder/tree.f"

# One run a case
verdict() {
    local case_file=$1 log=$2
    local flags=${SIM_FLAGS//@TOP@/tb_tile}
    flags=${flags//@LIST@/$folder/tree.f}
    if $SIM $flags +test=overrun +seed="$seed" +case="$case_file" > "$log" 2>&1 && grep -qx "BENCH PASS" "$log"; then
        echo pass
    else
        echo fail
    fi
}

status=0
rule="=======================  ======="
echo "$rule"
printf '%-23s  %s\n' Case Verdict
echo "$rule"
for case_file in tests/cases/overrun/*.case; do
    name=$(basename "$case_file" .case)
    result=$(verdict "$case_file" "$folder/$name.log")
    printf '%-23s  %s\n' "$name" "$result"
    if [ "$result" != pass ]; then
        status=1
    fi
done
echo "$rule"
exit $status
