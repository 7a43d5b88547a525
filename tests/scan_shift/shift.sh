#!/usr/bin/env bash
# ------------------------------------------------------------------
# shift.sh
# Chains, cell models and file list for scan shift
# ------------------------------------------------------------------
set -euo pipefail
trap 'echo "FAIL scan shift: line $LINENO of shift.sh stopped with status $?"' ERR

here="$(cd "$(dirname "$0")" && pwd)"
lengths=""
trace_only=0
while [[ $# -gt 2 ]]; do
    case "$1" in
        --lengths) lengths="$2"; shift 2 ;;
        --trace-only) trace_only=1; shift ;;
        *) echo "FAIL scan shift: unknown option $1"; exit 1 ;;
    esac
done
if [[ $# -ne 2 ]]; then
    echo "FAIL scan shift: usage shift.sh [--lengths HEADER] [--trace-only] NETLIST FOLDER"
    exit 1
fi
netlist="$1"
folder="$2"
if [[ ! -r "$netlist" ]]; then
    echo "FAIL scan shift: cannot read $netlist"
    exit 1
fi
mkdir -p "$folder"
for name in DESIGN SLOW_LIB MACRO_SLOW_LIBS PDK_ROOT; do
    if [[ -z "${!name:-}" ]]; then
        echo "FAIL scan shift: $name is not set"
        exit 1
    fi
done

# Chains
if [[ -z "$lengths" ]]; then
    read_macros=""
    for lib in $MACRO_SLOW_LIBS; do
        read_macros+="read_liberty -lib $lib; "
    done
    yosys -q -l "$folder/netlist_json.log" -p "read_liberty -lib $SLOW_LIB; $read_macros read_verilog $netlist; \
        hierarchy -top $DESIGN; opt_clean; write_json $folder/netlist.json"
    python3 "$here/scan_chains.py" "$folder/netlist.json" --header "$folder/chains.svh"
    lengths="$folder/chains.svh"
fi
if [[ $trace_only -eq 1 ]]; then
    exit 0
fi
if [[ "$lengths" != "$folder/chains.svh" ]]; then
    cp "$lengths" "$folder/chains.svh"
fi

# Cell models from the Liberty, whose flops get 100 ps from clock to
# output so that no flop behind a deeper clock branch takes its
# neighbour's new value in the same time step. The Liberty reader
# writes no time unit, so one is put first.
yosys -q -p "read_liberty -ignore_miss_func $SLOW_LIB; write_verilog -noattr $folder/cells_raw.v"
{
    echo '`timescale 1ns / 1ps'
    sed -E 's/^  assign (Q|Q_N) = (IQ|IQN);/  assign #0.1 \1 = \2;/' "$folder/cells_raw.v"
} > "$folder/cells.v"
if ! grep -q "assign #0.1 Q = IQ;" "$folder/cells.v"; then
    echo "FAIL scan shift: no flop model took the output delay"
    exit 1
fi

# File list for the simulator, which the make target runs
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
{
    echo "+define+FUNCTIONAL"
    echo "+incdir+$(realpath "$folder")"
    echo "$(realpath "$folder/cells.v")"
    echo "$here/clock_gate_cells.sv"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for lib in $MACRO_SLOW_LIBS; do
        echo "$sram/$(basename "$lib" | sed -E 's/_(slow|fast|typ)_.*//').v"
    done
    echo "$(realpath "$netlist")"
    echo "$here/tb_scan_shift.sv"
} > "$folder/files.f"
echo "PASS scan shift inputs: $(grep -c . "$folder/files.f") lines in $folder/files.f"
