#!/usr/bin/env bash
# =====================================================================
# scan_shift_check.sh  Scan shift through the routed netlists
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
YOSYS=${YOSYS:-yosys}
PYTHON=${PYTHON:-python3}
if [ -z "$VERILATOR" ] || [ -z "$VERILATOR_FLAGS" ] || [ -z "${FLOW_HOME:-}" ]; then
    echo "scan_shift_check: the Verilator command, its options or FLOW_HOME is not set" >&2
    exit 2
fi

# Levels as arguments, netlists and chain report through the environment
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
    levels=(slice tile)
fi
slice_netlist=${SLICE_NETLIST:-build/slice/6_final.v}
tile_netlist=${TILE_NETLIST:-build/tile/6_final.v}
chain_report=${CHAIN_REPORT:-build/release/scan_chains.csv}
folder=${SHIFT_DIR:-build/release/shift}
macro_model=model/fakeregfile_128x64.sv
for needed in "$slice_netlist" "$chain_report" "$macro_model" rtl/wsi_pkg.sv tb/scan_shift_tb.sv \
              tb/scan_clock_gate_cell.sv tb/scan_lockup_latch_cell.sv; do
    if [ ! -f "$needed" ]; then
        echo "scan_shift_check: $needed is missing" >&2
        exit 2
    fi
done
if [[ " ${levels[*]} " == *" tile "* ]] && [ ! -f "$tile_netlist" ]; then
    echo "scan_shift_check: $tile_netlist is missing" >&2
    exit 2
fi
rm -rf "$folder/cells"
mkdir -p "$folder/cells"

# ---------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------

# Combinational cells and flops from the kit's typical Liberty
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
{
    for flavour in RVT LVT SLVT; do
        for group in INVBUF SIMPLE AO OA SEQ; do
            for library in "$liberty_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*; do
                if [ ! -f "$library" ]; then
                    echo "scan_shift_check: no $group $flavour Liberty in $liberty_dir" >&2
                    exit 2
                fi
                echo "read_liberty -ignore_miss_func $library"
            done
        done
    done
    echo "delete DLL*"
    echo "write_verilog -noattr $folder/cells/liberty_cells.v"
} > "$folder/cells/cells.ys"
if ! TMPDIR=/tmp $YOSYS -q -l "$folder/cells/cells.log" "$folder/cells/cells.ys" > /dev/null 2>&1; then
    tail -5 "$folder/cells/cells.log"
    echo "scan_shift_check: the cell models were not written"
    exit 1
fi

# Clock gates and latches under each name that the netlists use
netlists=("$slice_netlist")
if [[ " ${levels[*]} " == *" tile "* ]]; then
    netlists+=("$tile_netlist")
fi
{
    { grep -ohE '^\s*ICG\w+' "${netlists[@]}" || true; } | sort -u | while read -r cell; do
        sed "s/\bscan_clock_gate_cell\b/$cell/" tb/scan_clock_gate_cell.sv
    done
    { grep -ohE '^\s*DLL\w+' "${netlists[@]}" || true; } | sort -u | while read -r cell; do
        sed "s/\bscan_lockup_latch_cell\b/$cell/" tb/scan_lockup_latch_cell.sv
    done
} > "$folder/cells/own_cells.sv"

# ---------------------------------------------------------------------
# Shift runs
# ---------------------------------------------------------------------

failed=0
summary=()
for level in "${levels[@]}"; do
    case $level in
        slice) design=wsi_slice; define=""; sources=("$slice_netlist") ;;
        tile)  design=wsi_tile; define="+define+SCAN_TILE --hierarchical $folder/tile/hierarchy.vlt"
               sources=("$tile_netlist" "$slice_netlist") ;;
        *)     echo "scan_shift_check: no level $level" >&2; exit 2 ;;
    esac
    run_dir=$folder/$level
    rm -rf "$run_dir"
    mkdir -p "$run_dir"

    # The slice is built once as a block of its own and not once a
    # copy, which takes the tile build from six minutes to one.
    if [ "$level" = tile ]; then
        printf '`verilator_config\nhier_block -module "wsi_slice"\n' > "$run_dir/hierarchy.vlt"
    fi

    # Chain table: index, length, inversions
    $PYTHON - "$chain_report" "$design" > "$run_dir/chains.txt" <<'EOF'
import csv, sys
for row in csv.DictReader(open(sys.argv[1])):
    if row["design"] == sys.argv[2]:
        print(row["chain"], row["length"], row["inversions"])
EOF
    if [ ! -s "$run_dir/chains.txt" ]; then
        echo "$level: no chains of $design in $chain_report"
        failed=$((failed + 1))
        summary+=("$level no chains")
        continue
    fi

    # Bench build
    printf '%s\n' "$folder/cells/liberty_cells.v" "$folder/cells/own_cells.sv" \
        "$macro_model" "${sources[@]}" rtl/wsi_pkg.sv tb/scan_shift_tb.sv > "$run_dir/sources.f"
    flags=${VERILATOR_FLAGS//@TOP@/scan_shift_tb}
    flags=${flags//@DIR@/$run_dir/obj}
    flags=${flags//@LIST@/$run_dir/sources.f}
    if ! $VERILATOR $flags $define > "$run_dir/build.log" 2>&1; then
        grep -m 5 "%Error" "$run_dir/build.log" || tail -5 "$run_dir/build.log"
        echo "$level: the bench did not build, see $run_dir/build.log"
        failed=$((failed + 1))
        summary+=("$level build failed")
        continue
    fi

    # Shift run
    status=0
    "$run_dir/obj/bench" +chains="$run_dir/chains.txt" +seed=1 > "$run_dir/run.log" 2>&1 || status=$?
    grep -E "wrong|SCAN SHIFT" "$run_dir/run.log" | head -20 || true
    if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$run_dir/run.log"; then
        echo "$level: the shift run failed with exit status $status, see $run_dir/run.log"
        failed=$((failed + 1))
        summary+=("$level failed")
        continue
    fi
    chains=$(wc -l < "$run_dir/chains.txt")
    range=$(awk 'NR == 1 {low = $2; high = $2} {if ($2 < low) low = $2; if ($2 > high) high = $2}
                 END {print low " to " high}' "$run_dir/chains.txt")
    summary+=("$level $chains chains of $range flops passed")
done

printf 'scan_shift_check: %s\n' "${summary[@]}"
if [ "$failed" -ne 0 ]; then
    echo "scan_shift_check: $failed of ${#levels[@]} levels failed"
    exit 1
fi
echo "scan_shift_check: every chain shifts"
