#!/usr/bin/env bash
# =====================================================================
# eb_depth_check.sh   Sustained workload at elastic buffer depths
# =====================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# Verilator command and options from the make include unless the
# Makefile exported them
make_value() {
    printf 'print:\n\t@echo $(%s)\n' "$1" | make -s -f tools/tools.mk -f - print
}
VERILATOR=${VERILATOR:-$(make_value VERILATOR)}
VERILATOR_FLAGS=${VERILATOR_FLAGS:-$(make_value VERILATOR_FLAGS)}
if [ -z "$VERILATOR" ] || [ -z "$VERILATOR_FLAGS" ] || [ -z "${FLOW_HOME:-}" ]; then
    echo "eb_depth_check: the Verilator command, its options or FLOW_HOME is not set" >&2
    exit 2
fi

# Depths as arguments, and another RTL folder and design file through
# RTL_DIR and DESIGN_JSON
rtl_dir=${RTL_DIR:-rtl}
design=${DESIGN_JSON:-design.json}
bench_dir=${BENCH_DIR:-build/bench/depth}
depths=("$@")
if [ ${#depths[@]} -eq 0 ]; then
    depths=(2 3 4 5 6)
fi
icg_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for needed in "$icg_model" model/fakeregfile_128x64.sv "$design"; do
    if [ ! -f "$needed" ]; then
        echo "eb_depth_check: $needed is missing" >&2
        exit 2
    fi
done

# Sources in the order of design.json, the RTL taken from rtl_dir
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")

misses=0
summary=()
for depth in "${depths[@]}"; do
    folder=$bench_dir/depth_$depth
    rm -rf "$folder"
    mkdir -p "$folder/rtl"

    # RTL copy with the planned depth changed in the package
    sources=()
    for file in "${rtl_files[@]}"; do
        cp "$rtl_dir/$(basename "$file")" "$folder/rtl/"
        sources+=("$folder/rtl/$(basename "$file")")
    done
    sed -i -E "s/(localparam int EB_DEPTH_PLANNED *= *)[0-9]+;/\1$depth;/" "$folder/rtl/wsi_pkg.sv"
    if ! grep -qE "EB_DEPTH_PLANNED *= *$depth;" "$folder/rtl/wsi_pkg.sv"; then
        echo "eb_depth_check: could not set EB_DEPTH_PLANNED to $depth" >&2
        exit 2
    fi

    # Bench build
    printf '%s\n' "${sources[@]}" model/fakeregfile_128x64.sv "$icg_model" "${bench_files[@]}" > "$folder/sources.f"
    flags=${VERILATOR_FLAGS//@TOP@/tb_tile}
    flags=${flags//@DIR@/$folder/obj}
    flags=${flags//@LIST@/$folder/sources.f}
    if ! $VERILATOR $flags > "$folder/build.log" 2>&1; then
        echo "depth $depth: the bench did not build, see $folder/build.log"
        misses=$((misses + 1))
        summary+=("$depth build failed")
        continue
    fi

    # Workload figures, and the backpressure run that reads the depth back
    for run in "workload 1" "backpressure 3"; do
        set -- $run
        log=$folder/run.$1.log
        "$folder/obj/bench" +test="$1" +seed="$2" +period_ns=1 > "$log" 2>&1 || true
        if ! grep -qx "BENCH PASS" "$log"; then
            echo "depth $depth: run $1 failed, see $log"
            grep -m 5 "ERROR" "$log" || true
            misses=$((misses + 1))
        fi
    done
    rate=$(sed -n 's/^FIGURE flits_per_kcycle \([0-9]*\)$/\1/p' "$folder/run.workload.log")
    latency=$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$/\1/p' "$folder/run.workload.log")
    if [ -z "$rate" ] || [ -z "$latency" ]; then
        echo "depth $depth: the workload printed no figures"
        misses=$((misses + 1))
        summary+=("$depth no figures")
        continue
    fi
    if [ "$rate" -lt 1000 ] || [ "$latency" -gt 12 ]; then
        echo "depth $depth: $rate flits in 1,000 cycles and $latency cycles of latency miss 1000 and 12"
        misses=$((misses + 1))
    fi
    summary+=("$depth $rate $latency")
done

# Results
printf '%-6s %-16s %s\n' depth flits_per_kcycle latency_cycles
for line in "${summary[@]}"; do
    set -- $line
    printf '%-6s %-16s %s\n' "$1" "$2" "${3:-}"
done
if [ $misses -gt 0 ]; then
    echo "eb_depth_check: $misses misses"
    exit 1
fi
echo "eb_depth_check: depths ${depths[*]} each hold one flit a cycle within 12 cycles"
