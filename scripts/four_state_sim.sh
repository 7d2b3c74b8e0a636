#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -euo pipefail

usage() {
  echo "usage: scripts/four_state_sim.sh [--out DIR] [--replace FILE]..."
  echo "       scripts/four_state_sim.sh [--out DIR] --netlist DATABASE.odb"
  exit 2
}

out=
database=
replacements=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out)
      out=$2
      shift 2
      ;;
    --replace)
      replacements+=("$(realpath "$2")")
      shift 2
      ;;
    --netlist)
      database=$(realpath "$2")
      shift 2
      ;;
    *)
      usage
      ;;
  esac
done
if [ -n "$database" ] && [ "${#replacements[@]}" -gt 0 ]; then
  usage
fi
if [ -z "$out" ]; then
  out=build/four_state
  [ -z "$database" ] || out=build/four_state/$(basename "$database" .odb)
fi
cd "$(dirname "$0")/.."

fail() {
  echo "four-state: FAIL: $*"
  exit 1
}

# Check the tools and the kit's cell models, which hold the clock gate
tools="iverilog vvp"
[ -z "$database" ] || tools="$tools openroad"
for tool in $tools; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
model_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=$model_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing ASAP7 cell models $cells"

# Require Icarus 13, because older versions leave the delayed clock of the kit's clock gate model undriven
version=$(iverilog -V 2>&1 | sed -n 1p)
major=$(echo "$version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "$version found, version 13 or later is needed"
mkdir -p "$out"

if [ -z "$database" ]; then
  # Collect the RTL, with each replacement in place of its namesake
  sources=()
  used=0
  for file in rtl/*.sv; do
    for replacement in "${replacements[@]}"; do
      if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
        echo "four-state: $replacement replaces $file"
        file=$replacement
        used=$((used + 1))
      fi
    done
    sources+=("$file")
  done
  [ "$used" -eq "${#replacements[@]}" ] || fail "a replacement matches no file in rtl/"
  models=("$cells")

  assertions=$(cat "${sources[@]}" | grep -c "assert property" || true)
  echo "four-state: compiling ${#sources[@]} RTL files, the SRAM models and the testbench with $version"
  echo "four-state: note: $assertions concurrent assertions of the RTL are not run by Icarus"
else
  # Write the database's netlist and the models of its LVT, SLVT and SRAM-flavour cells
  [ -f "$database" ] || fail "missing database $database"
  rm -f "$out/netlist.v" "$out/flavours.v" "$out/chains.svh"
  echo "four-state: writing the netlist of $database"
  start=$SECONDS
  if ! SCAN_ODB=$database SCAN_SIM_DIR=$out SCAN_MODEL_DIR=$model_dir SRAM_MODEL_DIR=rtl/macros \
      openroad -threads 2 -no_init -no_splash -exit scripts/scan_shift_netlist.tcl >"$out/netlist.log" 2>&1; then
    tail -20 "$out/netlist.log"
    fail "the netlist could not be written, see $out/netlist.log"
  fi
  echo "four-state: netlist written in $((SECONDS - start)) s"
  sources=("$out/netlist.v")
  models=("$model_dir"/asap7sc7p5t_*_RVT_TT_*.v "$out/flavours.v")

  echo "four-state: compiling the netlist, the kit's cell models, the SRAM models and the testbench with $version"
fi

# Compile. Icarus does not run concurrent assertions, so it is told to skip them.
start=$SECONDS
if ! iverilog -g2012 -gsupported-assertions -s mistley_tme_four_state_tb -o "$out/four_state.vvp" \
    tb/mistley_tme_four_state_tb.sv "${sources[@]}" rtl/macros/*.sv "${models[@]}" >"$out/compile.log" 2>&1; then
  grep -v "sorry:" "$out/compile.log" | sed -n 1,20p || true
  fail "Icarus could not compile the design, see $out/compile.log"
fi
if grep "will not be driven" "$out/compile.log"; then
  fail "Icarus leaves a signal of the cell models undriven"
fi
[ -z "$database" ] || echo "four-state: compiled in $((SECONDS - start)) s"

# Simulate, with the testbench's progress shown as it runs
echo "four-state: simulating"
start=$SECONDS
status=0
timeout 600 vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/simulation.log" || status=$?
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
[ -z "$database" ] || echo "four-state: simulated in $((SECONDS - start)) s"
grep -q "^FOUR-STATE FAIL" "$out/simulation.log" && fail "an output was unknown or a check failed"
grep -q "^ERROR" "$out/simulation.log" && fail "the testbench reported errors"
[ "$(grep -c "^FOUR-STATE PASS" "$out/simulation.log")" -eq 1 ] || fail "the simulation did not reach its end"
echo "four-state: PASS"
