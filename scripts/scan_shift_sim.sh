#!/bin/bash
# Scan shift simulation
#
# Usage: scripts/scan_shift_sim.sh [DATABASE]   (or SCAN_ODB=DATABASE)
# The netlist, chain table and log go to SCAN_SIM_DIR (default build/scan_sim/NAME of the database).
# SCAN_VIEW=FILE compares the registers with that chain view instead of the one written from the database.
# Relative paths are taken from the top of the checkout.

set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-${SCAN_ODB:-}}
if [[ -z "$database" ]]; then
    echo "scan_shift: no database given (argument or SCAN_ODB)" >&2
    exit 2
fi
if [[ ! -f "$database" ]]; then
    echo "scan_shift: $database does not exist" >&2
    exit 2
fi
for tool in openroad iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "scan_shift: $tool is not installed" >&2
        exit 2
    fi
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
model_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
out_dir=${SCAN_SIM_DIR:-build/scan_sim/$(basename "$database" .odb)}
view=${SCAN_VIEW:-}
if [[ -n "$view" && ! -f "$view" ]]; then
    echo "scan_shift: FAIL, the chain view $view does not exist" >&2
    exit 1
fi
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Write the chain view of the same database unless one is given
if [[ -z "$view" ]]; then
    view=$out_dir/scan_chains.txt
    echo "scan_shift: writing the chain view of $database"
    SCAN_ODB=$database SCAN_CHAINS_FILE=$view \
        openroad -threads 2 -no_init -no_splash -exit scripts/scan_chains.tcl > "$out_dir/scan_chains.log" 2>&1 || {
        tail -20 "$out_dir/scan_chains.log"
        echo "scan_shift: FAIL, the chain view could not be written" >&2
        exit 1
    }
fi
echo "scan_shift: registers are compared with the chain view $view"

# Write the netlist and trace the chains
echo "scan_shift: writing the netlist of $database"
start=$SECONDS
SCAN_ODB=$database SCAN_SIM_DIR=$out_dir SCAN_MODEL_DIR=$model_dir SRAM_MODEL_DIR=rtl/macros SCAN_VIEW=$view \
    openroad -threads 2 -no_init -no_splash -exit scripts/scan_shift_netlist.tcl > "$out_dir/netlist.log" 2>&1 || {
    tail -20 "$out_dir/netlist.log"
    echo "scan_shift: FAIL, the netlist could not be written" >&2
    exit 1
}
grep '^scan_shift_netlist:' "$out_dir/netlist.log"
echo "scan_shift: netlist written in $((SECONDS - start)) s"

# Compile the kit's RVT models, their LVT and SLVT twins, the SRAM models and the netlist
# The kit's sequential models use ifnone on edge paths, which iverilog reports and leaves out with the rest of the
# specify blocks, so those lines are dropped from the log.
start=$SECONDS
status=0
iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb -I "$out_dir" \
    "$model_dir"/asap7sc7p5t_*_RVT_TT_*.v "$out_dir/flavours.v" rtl/macros/*.sv "$out_dir/netlist.v" \
    scripts/scan_shift_tb.sv > "$out_dir/compile.log" 2>&1 || status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out_dir/compile.log" | head -20 || true
if [[ $status -ne 0 ]]; then
    echo "scan_shift: FAIL, the netlist did not compile" >&2
    exit 1
fi
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Shift the pattern through every chain, then load every register and compare it with the view
start=$SECONDS
vvp -n "$out_dir/scan_shift.vvp" 2>&1 | tee "$out_dir/scan_shift.log" || true
echo "scan_shift: simulated in $((SECONDS - start)) s"
summary=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$out_dir/scan_shift.log" || true)
if [[ -z "$summary" ]]; then
    echo "scan_shift: FAIL, the simulation gave no result" >&2
    exit 1
fi
view_summary=$(grep -E '^scan_shift: view: [0-9]+ compared, [0-9]+ mismatched, [0-9]+ not checked: (pass|FAIL)$' \
    "$out_dir/scan_shift.log" || true)
if [[ -z "$view_summary" ]]; then
    echo "scan_shift: FAIL, the register check gave no result" >&2
    exit 1
fi
failed=""
if [[ "$summary" != "scan_shift: 8 passed, 0 failed" ]]; then
    failed="$failed end-to-end"
fi
if [[ "$view_summary" != *": pass" ]]; then
    failed="$failed registers"
fi
if [[ -n "$failed" ]]; then
    echo "scan_shift: FAIL:$failed" >&2
    exit 1
fi
echo "scan_shift: PASS, end to end and every register against $view"
