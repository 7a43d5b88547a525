#!/usr/bin/env bash
# ------------------------------------------------------------------
# prepare.sh
# Chains, cell models and file list for the run
# ------------------------------------------------------------------
set -euo pipefail
trap 'echo "FAIL scan function: line $LINENO of prepare.sh stopped with status $?"' ERR

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
chains=""
defines=()
while [[ $# -gt 2 ]]; do
    case "$1" in
        --chains) chains="$(realpath -m "$2")" ;;
        --define) defines+=("$2") ;;
        *) break ;;
    esac
    shift 2
done
if [[ $# -ne 2 ]]; then
    echo "FAIL scan function: usage prepare.sh [--chains FOLDER] [--define NAME ...] NETLIST FOLDER"
    exit 1
fi
netlist="$(realpath -m "$1")"
folder="$(realpath -m "$2")"
if [[ ! -r "$netlist" ]]; then
    echo "FAIL scan function: cannot read $netlist"
    exit 1
fi
for name in DESIGN SLOW_LIB MACRO_SLOW_LIBS PDK_ROOT; do
    if [[ -z "${!name:-}" ]]; then
        echo "FAIL scan function: $name is not set"
        exit 1
    fi
done
mkdir -p "$folder"

# Chains and synchronizer positions, traced unless taken from the
# folder of another run
if [[ -n "$chains" ]]; then
    cp "$chains/chains.svh" "$chains/sync.svh" "$folder/"
else
    read_macros=""
    for lib in $MACRO_SLOW_LIBS; do
        read_macros+="read_liberty -lib $lib; "
    done
    yosys -q -l "$folder/netlist_json.log" -p "read_liberty -lib $SLOW_LIB; $read_macros read_verilog $netlist; \
        hierarchy -top $DESIGN; opt_clean; write_json $folder/netlist.json"
    python3 "$root/tests/scan_shift/scan_chains.py" "$folder/netlist.json" --header "$folder/chains.svh"
    python3 "$here/sync_bits.py" "$folder/netlist.json" "$folder/sync.svh"
fi

# Cell models from the Liberty. Flops get 100 ps from clock to output,
# so that a flop behind a deeper branch of the clock tree never takes
# its neighbour's new value in the same time step. The Liberty reader
# writes no time unit, so one is put first.
yosys -q -p "read_liberty -ignore_miss_func $SLOW_LIB; write_verilog -noattr $folder/cells_raw.v"
{
    echo '`timescale 1ns / 1ps'
    sed -E 's/^  assign (Q|Q_N) = (IQ|IQN);/  assign #0.1 \1 = \2;/' "$folder/cells_raw.v"
} > "$folder/cells.v"
if ! grep -q "assign #0.1 Q = IQ;" "$folder/cells.v"; then
    echo "FAIL scan function: no flop model took the output delay"
    exit 1
fi

# File list. The part's define, DIMITY_ASRC_T6 for the six-tap part,
# names the netlist's top for the bench, which takes the part's header
# from rtl/.
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
{
    echo "+define+FUNCTIONAL"
    for name in "${defines[@]}"; do
        echo "+define+$name"
    done
    echo "+incdir+$folder"
    echo "+incdir+$root/rtl"
    echo "$folder/cells.v"
    echo "$root/tests/scan_shift/clock_gate_cells.sv"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for lib in $MACRO_SLOW_LIBS; do
        echo "$sram/$(basename "$lib" | sed -E 's/_(slow|fast|typ)_.*//').v"
    done
    echo "$netlist"
    for file in asrc_tb_pkg link_source ring_host dac_checker; do
        echo "$root/tb/$file.sv"
    done
    echo "$here/tb_scan_function.sv"
} > "$folder/files.f"
echo "PASS scan function inputs: $(grep -c . "$folder/files.f") lines in $folder/files.f"
