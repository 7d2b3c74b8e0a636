#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -euo pipefail

out=build/four_state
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
    *)
      echo "usage: scripts/four_state_sim.sh [--out DIR] [--replace FILE]..."
      exit 2
      ;;
  esac
done
cd "$(dirname "$0")/.."

fail() {
  echo "four-state: FAIL: $*"
  exit 1
}

# Check the tools and the kit's cell models, which hold the clock gate
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing ASAP7 cell models $cells"

# Require Icarus 13, because older versions leave the delayed clock of the kit's clock gate model undriven
version=$(iverilog -V 2>&1 | sed -n 1p)
major=$(echo "$version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "$version found, version 13 or later is needed"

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

# Compile. Icarus does not run concurrent assertions, so it is told to skip them.
mkdir -p "$out"
assertions=$(cat "${sources[@]}" | grep -c "assert property" || true)
echo "four-state: compiling ${#sources[@]} RTL files, the SRAM models and the testbench with $version"
echo "four-state: note: $assertions concurrent assertions of the RTL are not run by Icarus"
if ! iverilog -g2012 -gsupported-assertions -s mistley_tme_four_state_tb -o "$out/four_state.vvp" \
    tb/mistley_tme_four_state_tb.sv "${sources[@]}" rtl/macros/*.sv "$cells" >"$out/compile.log" 2>&1; then
  grep -v "sorry:" "$out/compile.log" | sed -n 1,20p || true
  fail "Icarus could not compile the design, see $out/compile.log"
fi
if grep "will not be driven" "$out/compile.log"; then
  fail "Icarus leaves a signal of the cell models undriven"
fi

# Simulate, with the testbench's progress shown as it runs
echo "four-state: simulating"
status=0
timeout 600 vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/simulation.log" || status=$?
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
grep -q "^FOUR-STATE FAIL" "$out/simulation.log" && fail "an output was unknown or a check failed"
grep -q "^ERROR" "$out/simulation.log" && fail "the testbench reported errors"
[ "$(grep -c "^FOUR-STATE PASS" "$out/simulation.log")" -eq 1 ] || fail "the simulation did not reach its end"
echo "four-state: PASS"
