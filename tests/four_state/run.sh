#!/usr/bin/env bash
# four-state check: the synthesized chip and partition netlists in Icarus with
# the kit's cell, IO and SRAM models, idle inputs, reset, then 3,000 cycles in
# which no control output may be unknown
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/four_state}
top_netlist=${TOP_NETLIST:-build/joplin_fsc/1_synth.v}
partition_netlist=${PARTITION_NETLIST:-build/motion_est/1_synth.v}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
for f in "$top_netlist" "$partition_netlist"; do
  [ -s "$f" ] || { echo "FOUR-STATE FAIL: missing netlist $f"; exit 1; }
done

iverilog -g2012 -o "$out/sim" -s four_state_tb -DFUNCTIONAL -DUNIT_DELAY=#0 \
  tests/four_state/four_state_tb.v "$top_netlist" "$partition_netlist" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FOUR-STATE FAIL: the netlist does not build"; exit 1; }
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | tail -8
grep -q "^FOUR-STATE PASS" "$out/run.log"
