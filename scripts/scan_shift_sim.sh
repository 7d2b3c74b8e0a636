#!/bin/bash
# Scan shift simulation
#
# Usage: scripts/scan_shift_sim.sh [DATABASE]   (or SCAN_ODB=DATABASE)
# The netlist, chain table and log go to SCAN_SIM_DIR (default build/scan_sim/NAME of the database).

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
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Write the netlist and trace the chains
echo "scan_shift: writing the netlist of $database"
start=$SECONDS
SCAN_ODB=$database SCAN_SIM_DIR=$out_dir SCAN_MODEL_DIR=$model_dir SRAM_MODEL_DIR=rtl/macros \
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

# Shift the pattern through every chain
start=$SECONDS
vvp -n "$out_dir/scan_shift.vvp" 2>&1 | tee "$out_dir/scan_shift.log" || true
echo "scan_shift: simulated in $((SECONDS - start)) s"
summary=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$out_dir/scan_shift.log" || true)
if [[ -z "$summary" ]]; then
    echo "scan_shift: FAIL, the simulation gave no result" >&2
    exit 1
fi
if [[ "$summary" != "scan_shift: 8 passed, 0 failed" ]]; then
    echo "scan_shift: FAIL" >&2
    exit 1
fi
echo "scan_shift: PASS"
