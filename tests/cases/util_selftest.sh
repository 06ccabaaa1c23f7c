#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
openroad=${OPENROAD:-openroad}
database=${DB:-build/joplin_fsc/final.odb}
out=${OUT:-build/utilization_selftest}
mkdir -p "$out"
if [ ! -f "$database" ]; then
  echo "UTIL SELFTEST FAIL: $database is missing"
  exit 1
fi

percent() {
  sed -n -E 's/^utilization +([0-9.]+)%.*/\1/p' "$1"
}

# the figure as built, then a core shrunk by a fifth each way and a chip without its keep-out
BLOCK=joplin_fsc DB=$database UTIL_BAND=off $openroad -no_init -exit scripts/utilization.tcl > "$out/good.log" 2>&1
good=$(percent "$out/good.log")
DB=$database BAD_DB=$out/shrunk.odb $openroad -no_init -exit tests/cases/util_shrunk_core.tcl > "$out/shrunk_core.log" 2>&1
DB=$database BAD_DB=$out/no_keepout.odb $openroad -no_init -exit tests/cases/util_no_keepout.tcl > "$out/no_keepout.log" 2>&1

failures=0
if BLOCK=joplin_fsc DB=$out/shrunk.odb $openroad -no_init -exit scripts/utilization.tcl > "$out/shrunk.log" 2>&1; then
  echo "utilization passed a shrunk core"
  failures=$((failures + 1))
else
  bad=$(percent "$out/shrunk.log")
  grep "UTIL FAIL" "$out/shrunk.log"
  if [ -z "$good" ] || [ -z "$bad" ] || ! grep -q "is outside" "$out/shrunk.log" || \
     ! awk -v good="$good" -v bad="$bad" 'BEGIN { exit !(bad > good + 10) }'; then
    echo "shrunk core failed for another reason (good ${good:-?}%, shrunk ${bad:-?}%)"
    failures=$((failures + 1))
  fi
fi
if BLOCK=joplin_fsc DB=$out/no_keepout.odb $openroad -no_init -exit scripts/utilization.tcl > "$out/keepout.log" 2>&1; then
  echo "utilization passed a chip without its keep-out"
  failures=$((failures + 1))
else
  grep "UTIL FAIL" "$out/keepout.log"
  if ! grep -q "placement blockage" "$out/keepout.log"; then
    echo "missing keep-out failed for another reason"
    failures=$((failures + 1))
  fi
fi

if [ "$failures" -gt 0 ]; then
  echo "UTIL SELFTEST FAIL"
  exit 1
fi
echo "UTIL SELFTEST PASS: both broken databases failed (good ${good}%)"
