#!/usr/bin/env bash
# ============================================================================
# xcheck_sim.sh : four-state reset simulation of the RTL
# ============================================================================

# Usage: tools/xcheck_sim.sh [RTL_ROOT]
# RTL_ROOT replaces the project root for the RTL files that design.json
# lists, for example a modified copy under build/.

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/xcheck
trap 'echo "XCHECK FAIL: tool error, see $out"; exit 1' ERR
mkdir -p "$out"
rm -f "$out"/rtl_netlist.v "$out"/sim.vvp "$out"/*.log
rtl_root=$(cd "${1:-.}" && pwd)

# ---- Elaboration
# Icarus rejects parts of the SystemVerilog RTL, so Yosys writes it out as a
# word-level Verilog netlist. Neither setundef nor opt runs, to keep every
# unknown unknown. The macros and the clock gate stay black boxes for their
# models, and bwmuxmap is needed because Icarus has no $bwmux primitive.
rtl_files=$(python3 -c "import json; print(' '.join('$rtl_root/' + f for f in json.load(open('design.json'))['files']))")
models="tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram_32x46.sv"
blackboxes=""
for model in $models; do
  blackboxes+=" --blackboxed-module $(basename "$model" .sv)"
done

yosys -q -l "$out/yosys.log" -p "
  read_slang --ignore-assertions $blackboxes $rtl_files $models
  hierarchy -check -top arequipa_agc
  proc
  bwmuxmap
  write_verilog -noattr $out/rtl_netlist.v
" > /dev/null

# ---- Simulation
echo "+timescale+1ns/1ps" > "$out/iverilog.cmd"
iverilog -g2012 -c "$out/iverilog.cmd" -s xcheck_tb -o "$out/sim.vvp" \
  tb/xcheck_tb.v "$out/rtl_netlist.v" $models > "$out/iverilog.log" 2>&1
vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1

trap - ERR
echo "RTL from $rtl_root"
grep -v '\$finish called' "$out/sim.log"
if grep -q "^XCHECK PASS" "$out/sim.log" && ! grep -q "^XCHECK FAIL" "$out/sim.log"; then
  exit 0
fi
grep -q "^XCHECK FAIL" "$out/sim.log" || echo "XCHECK FAIL: no verdict, see $out/sim.log"
exit 1
