#!/usr/bin/env bash
# scan shift through the stitched chip and partition netlists in Verilator: a
# pseudo-random sequence enters every chain at its scan_in pad, and each bit
# must come out at scan_out after the chain's shift length
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/scan_shift}
top_netlist=${TOP_NETLIST:-build/joplin_fsc/5_place.v}
partition_netlist=${PARTITION_NETLIST:-build/motion_est/5_place.v}
chains=${CHAINS:-build/joplin_fsc/reports/scan_chains.tsv}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
for f in "$top_netlist" "$partition_netlist" "$chains"; do
  [ -s "$f" ] || { echo "SCAN-SHIFT FAIL: missing $f"; exit 1; }
done

# shift cycles of each whole chain; falling-edge flops and lockup latches
# pass a bit within the cycle and add none
lengths=$(awk -F '\t' '!/^#/ && NF == 7 { shift[$1] += $7 } END { for (c = 0; c < 4; c++) printf "+length%d=%d ", c, shift[c] }' "$chains")
echo "shift lengths: $lengths"

# cell models from the kit's Liberty, which has no function for the clock
# gate, so that one is modelled in clock_gate_cells.v
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;
  write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -5 "$out/cells.log"; echo "SCAN-SHIFT FAIL: no cell models"; exit 1; }

# Verilator refuses an instance named like a net, as the clock stage names
# some of its buffers, so such instances are renamed in copies.
netlists=()
for netlist in "$top_netlist" "$partition_netlist"; do
  copy="$out/$(basename "$(dirname "$netlist")")_$(basename "$netlist")"
  awk 'FNR == NR {
         if ($1 ~ /^(wire|input|output|inout)$/) { name = ($2 ~ /^\[/) ? $3 : $2; sub(/;$/, "", name); nets[name] = 1 }
         next
       }
       $0 ~ /^ [A-Za-z]/ && $3 ~ /^\(/ && ($2 in nets) { $2 = $2 "_cell"; $0 = " " $0 }
       { print }' "$netlist" "$netlist" > "$copy"
  netlists+=("$copy")
done

# Dataflow optimization and C++ optimization take most of the build time at
# this size and save nothing in a run of a fraction of a second.
start=$(date +%s)
verilator --binary --timing -j 4 -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique \
  --top-module scan_shift_tb --Mdir "$out/obj" -o sim +define+FUNCTIONAL \
  tests/scan_shift/scan_shift_tb.v tests/scan_shift/clock_gate_cells.v tests/scan_shift/pad_ring_cells.v \
  "${netlists[@]}" "$out/cells.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 \
  || { grep "%Error" "$out/build.log" | head -10; echo "SCAN-SHIFT FAIL: the netlists do not build"; exit 1; }
echo "build $(( $(date +%s) - start )) s"

# registers without a reset start from random values
"$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 $lengths > "$out/run.log" 2>&1 || true
grep -v "^- " "$out/run.log" | tail -14
if grep -q "^SCAN-SHIFT PASS" "$out/run.log"; then
  exit 0
fi
grep -q "^SCAN-SHIFT FAIL" "$out/run.log" || echo "SCAN-SHIFT FAIL: the simulation ended without a verdict"
exit 1
