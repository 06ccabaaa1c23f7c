#!/bin/bash
# The kit's DRC decks in full on a streamed layout.
#
# usage: kit_drc.sh LAYOUT.gds TOPCELL OUT_DIR
#
# Runs the kit's runner (run_drc.py) with its main deck, recommended rules
# included, one process a deck table, THREADS processes at once, and at the
# same time the kit's extra rules (the maximal deck) on overlapping clips of
# the layout, THREADS clips at once (scripts/kit_drc_tiles.py), since that
# deck runs on one thread. Density and antennas are left out here: sign-off
# checks density, and antennas have their own checks
# (scripts/antenna_strict.sh).
# Sign-off's drc check leaves the extra rules out of a release run over
# 10,000 cells, and has not reported some markers of the main deck in the
# chip's layout (M3Fil.c, TM2.bR), so this check runs every rule of both
# decks itself.
#
# Every table and clip must complete and the runners must end without an
# error. Each rule with markers is printed with its count and first place;
# any counted marker fails the check. Markers inside the kit's own cells,
# which hold for every placement of them, are listed and not counted
# (scripts/kit_drc_report.py).
set -u
if [ $# -ne 3 ]; then
  echo "KIT DRC FAIL: usage: kit_drc.sh LAYOUT.gds TOPCELL OUT_DIR"
  exit 1
fi
layout=$(realpath -m "$1") top=$2 out=$(realpath -m "$3")
drc=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc
python=${PYTHON_EXE:-python3}
if [ ! -f "$drc/run_drc.py" ] || [ ! -f "$drc/ihp-sg13g2.drc" ] || [ ! -f "$drc/rule_decks/sg13g2_maximal.drc" ]; then
  echo "KIT DRC FAIL: the kit's DRC runner or decks are missing under $drc"
  exit 1
fi
if [ ! -f "$layout" ]; then
  echo "KIT DRC FAIL: $layout is missing"
  exit 1
fi
command -v klayout > /dev/null || { echo "KIT DRC FAIL: klayout is not installed"; exit 1; }
rm -rf "$out"
mkdir -p "$out/main"
threads=${THREADS:-4}
# both parts at once, THREADS processes each
start=$(date +%s)
(
  "$python" "$drc/run_drc.py" --path="$layout" --topcell="$top" --run_dir="$out/main" \
    --mp="$threads" --density_thr=1 --no_density --disable_extra_rules > "$out/main/run_drc.log" 2>&1
  echo $? > "$out/main/exit"
  echo "main deck on $layout: $(( $(date +%s) - start )) s, runner exit $(cat "$out/main/exit")" > "$out/main/time"
) &
main=$!
"$python" "$(dirname "$0")/kit_drc_tiles.py" "$layout" "$top" "$out/maximal" "$drc" "$threads" > "$out/maximal.log" 2>&1
tiles_status=$?
echo "extra rules on $layout: $(( $(date +%s) - start )) s, exit $tiles_status"
wait $main
cat "$out/main/time" 2> /dev/null
main_status=$(cat "$out/main/exit" 2> /dev/null || echo missing)
cat "$out/maximal.log"
# the runner logs a table that crashed and goes on with the others
if grep -q "generated an exception\|Traceback\|RuntimeError" "$out/main/run_drc.log"; then
  grep -m5 "generated an exception\|Traceback\|RuntimeError" "$out/main/run_drc.log"
  echo "KIT DRC FAIL: a table of the main deck stopped with an error"
  exit 1
fi
exec "$python" "$(dirname "$0")/kit_drc_report.py" "$out" "$drc" "$layout" "$top" "$main_status" "$tiles_status"
