#!/usr/bin/env bash
# The chip reads one timing view of the partition at each corner, written in
# the functional mode, in every mode. This writes the partition's view again
# in each test mode from the same routed database and compares it with the
# view that the chip reads (scripts/view_modes.py), then shows that the
# comparison fails on a view with one arc raised by 5 ps, and on one whose
# scan_en constraint is 1 ns stricter than the functional view's.
set -u
cd "$(dirname "$0")/.."

block=${BLOCK:-motion_est}
build=${BUILD:-build/$block}
out=${OUT:-$build/view_modes}
modes=${VIEW_MODES:-shift capture}
corners=${CORNERS:-slow typ fast}
openroad=${OPENROAD:-openroad}
mkdir -p "$out"

failed=0
for corner in $corners; do
  reference=$build/${block}_$corner.lib
  if [ ! -s "$reference" ]; then
    echo "FAIL $corner: no view $reference"
    failed=1
    continue
  fi
  for mode in $modes; do
    lib=$out/${block}_${corner}_$mode.lib
    rm -f "$lib" "${lib%.lib}_applied.sdc"
    if ! SIGNOFF_MODE=$mode CORNER=$corner ABSTRACT_LIB=$lib BLOCK=$block BUILD_DIR=$build \
        THREADS=${THREADS:-2} SDC_FILE=constraints/$block.sdc \
        "$openroad" -no_init -exit flow/scripts/abstract.tcl > "$out/${corner}_$mode.log" 2>&1 \
        || [ ! -s "$lib" ] || [ ! -s "${lib%.lib}_applied.sdc" ]; then
      echo "FAIL $corner $mode: no view written, see $out/${corner}_$mode.log"
      tail -5 "$out/${corner}_$mode.log"
      failed=1
      continue
    fi
    echo "== $corner $mode against $reference"
    python3 scripts/view_modes.py "$reference" "$lib" "${lib%.lib}_applied.sdc" | tee "$out/${corner}_$mode.txt"
    if [ "${PIPESTATUS[0]}" != 0 ]; then
      failed=1
    fi
  done
done

# self-test: a view with one data arc raised by 5 ps must fail
corner=$(echo $corners | awk '{print $NF}')
mode=$(echo $modes | awk '{print $NF}')
lib=$out/${block}_${corner}_$mode.lib
if [ -s "$lib" ]; then
  python3 tests/cases/view_modes_perturb.py "$lib" "$out/perturbed.lib" "${PERTURB_PIN:-vec_addr[6]}" || failed=1
  if python3 scripts/view_modes.py "$build/${block}_$corner.lib" "$out/perturbed.lib" "${lib%.lib}_applied.sdc" > "$out/selftest.txt" 2>&1; then
    echo "FAIL self-test: the comparison passed a view with one arc raised by 5 ps"
    failed=1
  else
    grep "^FAIL" "$out/selftest.txt"
    echo "self-test: the comparison failed the perturbed view, as it must"
  fi
  # a constraint arc 1 ns stricter in the mode than in the functional view
  strict_pin=${STRICT_PIN:-scan_en}
  python3 tests/cases/view_modes_perturb.py "$lib" "$out/stricter.lib" "$strict_pin" 1.0 || failed=1
  if python3 scripts/view_modes.py "$build/${block}_$corner.lib" "$out/stricter.lib" "${lib%.lib}_applied.sdc" > "$out/selftest_strict.txt" 2>&1; then
    echo "FAIL self-test: the comparison passed a mode view whose $strict_pin arc is 1 ns above the functional view's"
    failed=1
  else
    grep "^FAIL" "$out/selftest_strict.txt"
    echo "self-test: the comparison failed the mode view with a stricter $strict_pin arc, as it must"
  fi
else
  echo "FAIL self-test: no view to perturb"
  failed=1
fi

if [ "$failed" != 0 ]; then
  echo "VIEW-MODES FAIL"
  exit 1
fi
echo "VIEW-MODES PASS: the $block view at $corners serves $modes as written in func"
