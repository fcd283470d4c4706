#!/usr/bin/env bash
# =====================================================================
# xprop_check.sh      Four-state run for unknown tile control outputs
# =====================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# Simulator command and options from the make include unless the
# Makefile exported them
make_value() {
    printf 'print:\n\t@echo $(%s)\n' "$1" | make -s -f tools/tools.mk -f - print
}
SIM=${SIM:-$(make_value SIM)}
SIM_FLAGS=${SIM_FLAGS:-$(make_value SIM_FLAGS)}
if [ -z "$SIM" ] || [ -z "$SIM_FLAGS" ] || [ -z "${FLOW_HOME:-}" ]; then
    echo "xprop_check: the simulator command, its options or FLOW_HOME is not set" >&2
    exit 2
fi

# Another RTL folder and design file can be checked through RTL_DIR
# and DESIGN_JSON
rtl_dir=${RTL_DIR:-rtl}
design=${DESIGN_JSON:-design.json}
folder=${BENCH_DIR:-build/bench/xprop}
icg_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for needed in "$icg_model" model/fakeregfile_128x64.sv "$design"; do
    if [ ! -f "$needed" ]; then
        echo "xprop_check: $needed is missing" >&2
        exit 2
    fi
done
rm -rf "$folder"
mkdir -p "$folder"

# Sources in the order of design.json
{
    python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design" |
        while read -r file; do echo "$rtl_dir/$(basename "$file")"; done
    echo model/fakeregfile_128x64.sv
    echo "$icg_model"
    python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design"
} > "$folder/sources.f"

# Short run: power-up reset, traffic, register reads and a core reset
flags=${SIM_FLAGS//@TOP@/tb_tile}
flags=${flags//@LIST@/$folder/sources.f}
log=$folder/run.log
status=0
$SIM $flags +test=xprop +seed=1 > "$log" 2>&1 || status=$?

unknown=$(grep -c "unknown" "$log" || true)
if [ "$status" -ne 0 ] || [ "$unknown" -ne 0 ] || ! grep -qx "BENCH PASS" "$log"; then
    grep -m 10 "ERROR\|rror" "$log" || tail -n 5 "$log"
    echo "xprop_check: failed with $unknown reports of unknown values, exit status $status, see $log"
    exit 1
fi
echo "xprop_check: no control output unknown after reset"
