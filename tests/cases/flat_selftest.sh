#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
top_dir=${TOP_DIR:-build/joplin_fsc}
partition_dir=${PARTITION_DIR:-build/motion_est}
top_netlist=${TOP_NETLIST:-$top_dir/final.v}
partition_spef=${PARTITION_SPEF_SLOW:-$partition_dir/final_slow.spef}
out=${OUT:-build/flat_timing_selftest}
rm -rf "$out"
mkdir -p "$out"

for file in "$top_netlist" "$partition_spef"; do
  if [ ! -f "$file" ]; then
    echo "FLAT SELFTEST FAIL: $file is missing"
    exit 1
  fi
done

# broken inputs
tclsh tests/cases/flat_heavy_net.tcl "$partition_spef" "$out/heavy_slow.spef" || exit 1
tclsh tests/cases/flat_no_partition.tcl "$top_netlist" "$out/no_partition.v" motion_est || exit 1

# The good inputs run beside the broken ones, so that the heavy net is seen to
# make setup worse rather than fail for another reason.
export MODES=func CORNERS=slow TOP_DIR=$top_dir PARTITION_DIR=$partition_dir
OUT=$out/good bash scripts/flat_timing.sh > "$out/good.log" 2>&1 &
OUT=$out/heavy PARTITION_SPEF_SLOW=$out/heavy_slow.spef bash scripts/flat_timing.sh > "$out/heavy.log" 2>&1 &
heavy=$!
OUT=$out/no_partition TOP_NETLIST=$out/no_partition.v bash scripts/flat_timing.sh > "$out/no_partition.log" 2>&1 &
missing=$!
wait $heavy
heavy_code=$?
wait $missing
missing_code=$?
wait

setup_wns() {
  sed -n -E 's/.* setup wns (-?[0-9.]+) .*/\1/p' "$1" | head -1
}

failures=0
good=$(setup_wns "$out/good.log")
bad=$(setup_wns "$out/heavy.log")
grep -E "^(PASS|FAIL) |FLAT" "$out/heavy.log"
if [ "$heavy_code" = 0 ] || ! grep -q "^FLAT FAIL" "$out/heavy.log"; then
  echo "flat timing passed a partition net 1000 times heavier"
  failures=$((failures + 1))
elif [ -z "$good" ] || [ -z "$bad" ] || ! awk -v good="$good" -v bad="$bad" 'BEGIN { exit !(bad < good - 1.0) }'; then
  echo "heavy net failed for another reason (setup wns good ${good:-?} ns, heavy ${bad:-?} ns)"
  failures=$((failures + 1))
fi
grep -E "^(PASS|FAIL) |^ +fault|FLAT" "$out/no_partition.log"
if [ "$missing_code" = 0 ] || ! grep -q "^FLAT FAIL" "$out/no_partition.log"; then
  echo "flat timing passed a chip without its partition"
  failures=$((failures + 1))
elif ! grep -q "motion_est instance" "$out/no_partition.log"; then
  echo "missing partition failed for another reason"
  failures=$((failures + 1))
fi

if [ "$failures" -gt 0 ]; then
  echo "FLAT SELFTEST FAIL"
  exit 1
fi
echo "FLAT SELFTEST PASS: both broken inputs failed (setup wns good $good ns, heavy net $bad ns)"
