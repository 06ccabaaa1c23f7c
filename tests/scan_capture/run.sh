#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/scan_capture}
top_netlist=${TOP_NETLIST:-build/joplin_fsc/final.v}
partition_netlist=${PARTITION_NETLIST:-build/motion_est/final.v}
top_reference=${TOP_REFERENCE:-build/joplin_fsc/1_synth.v}
partition_reference=${PARTITION_REFERENCE:-build/motion_est/1_synth.v}
chains=${CHAINS:-build/joplin_fsc/reports/scan_chains.tsv}
partition_chains=${PARTITION_CHAINS:-build/motion_est/reports/scan_chains.tsv}
seeds=${SEEDS:-}
mask_bound=${MASK_BOUND:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$(date +%s)
mkdir -p "$out"
rm -f "$out/response.txt" "$out/expected.txt"
[ -n "$seeds" ] && [ -n "$mask_bound" ] || { echo "SCAN-CAPTURE FAIL: SEEDS and MASK_BOUND are not set"; exit 1; }
for f in "$top_netlist" "$partition_netlist" "$top_reference" "$partition_reference" "$chains" "$partition_chains"; do
  [ -s "$f" ] || { echo "SCAN-CAPTURE FAIL: missing $f"; exit 1; }
done

# cell models from the kit's Liberty, as for the shift simulation
# Their flops update by nonblocking assignment, so a register behind a clock
# gate, mux or delay cell still samples the old value of a register on the
# bare clock in the zero-delay reference, where the kit's own Verilog models
# would race.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;
  write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -5 "$out/cells.log"; echo "SCAN-CAPTURE FAIL: no cell models"; exit 1; }

# patterns, their scan_in streams and the registers' loaded values
python3 tests/scan_capture/capture.py prepare --out "$out" --seeds "$seeds" \
  --top-netlist "$top_netlist" --partition-netlist "$partition_netlist" \
  --top-reference "$top_reference" --partition-reference "$partition_reference" \
  --chains "$chains" --partition-chains "$partition_chains" > "$out/prepare.log" 2>&1 \
  || { cat "$out/prepare.log"; grep -q "^SCAN-CAPTURE FAIL" "$out/prepare.log" || echo "SCAN-CAPTURE FAIL: no patterns"; exit 1; }
grep -v "^length=" "$out/prepare.log"
length=$(sed -n 's/^length=\([0-9]*\) patterns=\([0-9]*\)$/\1/p' "$out/prepare.log")
patterns=$(sed -n 's/^length=\([0-9]*\) patterns=\([0-9]*\)$/\2/p' "$out/prepare.log")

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

# The final netlists run in Verilator, as in the shift simulation, because
# each pattern takes thousands of shift cycles through the whole chip. The
# reference runs in Icarus, because its four states carry the SRAM outputs
# as unknown through every cone that reads them, which is the mask, and it
# needs one cycle a pattern.
verilator --binary --timing -j 3 -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique \
  --top-module scan_capture_tb --Mdir "$out/obj" -o sim +define+FUNCTIONAL -Itests/scan_capture \
  tests/scan_capture/scan_capture_tb.v tests/scan_shift/clock_gate_cells.v tests/scan_shift/pad_ring_cells.v \
  "${netlists[@]}" "$out/cells.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 \
  || { grep "%Error" "$out/build.log" | head -10; echo "SCAN-CAPTURE FAIL: the final netlists do not build"; exit 1; }
echo "final netlists built in $(( $(date +%s) - start )) s"

"$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 +patterns=$patterns +length=$length \
  +stimulus=$out/stimulus.hex +response=$out/response.txt > "$out/run.log" 2>&1 \
  || { tail -5 "$out/run.log"; echo "SCAN-CAPTURE FAIL: the capture simulation stopped"; exit 1; }
grep -q "^capture simulation" "$out/run.log" \
  || { tail -5 "$out/run.log"; echo "SCAN-CAPTURE FAIL: the capture simulation did not finish"; exit 1; }

# the SRAM outputs are unknown to the reference
iverilog -g2005 -o "$out/reference" -s reference_tb -Itests/scan_capture -I"$out" \
  tests/scan_capture/reference_tb.v "$top_reference" "$partition_reference" "$out/cells.v" \
  tests/scan_shift/clock_gate_cells.v tests/scan_capture/unknown_sram.v > "$out/reference_build.log" 2>&1 \
  || { tail -10 "$out/reference_build.log"; echo "SCAN-CAPTURE FAIL: the reference does not build"; exit 1; }
(cd "$out" && vvp -n reference) > "$out/reference.log" 2>&1 \
  || { tail -5 "$out/reference.log"; echo "SCAN-CAPTURE FAIL: the reference simulation stopped"; exit 1; }
grep -q "^reference simulation" "$out/reference.log" \
  || { tail -5 "$out/reference.log"; echo "SCAN-CAPTURE FAIL: the reference simulation did not finish"; exit 1; }

python3 tests/scan_capture/capture.py compare --out "$out" --bound "$mask_bound" > "$out/compare.log" 2>&1 || true
cat "$out/compare.log"
echo "run time $(( $(date +%s) - start )) s"
if grep -q "^SCAN-CAPTURE PASS" "$out/compare.log"; then
  exit 0
fi
grep -q "^SCAN-CAPTURE FAIL" "$out/compare.log" || echo "SCAN-CAPTURE FAIL: the comparison ended without a verdict"
exit 1
