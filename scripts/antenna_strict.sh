#!/bin/bash
# Antenna check in process order on a streamed layout.
#
# usage: antenna_strict.sh LAYOUT.gds TOPCELL OUT_DIR
#
# The kit's antenna deck counts any diffusion on a net as its protection,
# even one that only a higher metal joins, so a net whose gates are charged
# by the lower metals before that metal exists passes it. This check writes
# a copy of the kit's deck (into OUT_DIR, at run time) in which a layer's
# ratio is taken as zero only where a diode is already joined by the layers
# up to that one, and every net is judged against the no-diode limits. The
# abstracts of hardened blocks carry no antenna values, so the router's own
# check cannot see such nets at a block's edge; sign-off's antenna check
# reads the router's view. THREADS sets the deck's threads.
set -u
if [ $# -ne 3 ]; then
  echo "ANTENNA FAIL: usage: antenna_strict.sh LAYOUT.gds TOPCELL OUT_DIR"
  exit 1
fi
# the deck resolves a relative report path from the layout's folder
layout=$(realpath -m "$1") top=$2 out=$(realpath -m "$3")
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ ! -f "$decks/antenna.drc" ]; then
  echo "ANTENNA FAIL: the kit's antenna deck is missing ($decks/antenna.drc)"
  exit 1
fi
if [ ! -f "$layout" ]; then
  echo "ANTENNA FAIL: $layout is missing"
  exit 1
fi
command -v klayout > /dev/null || { echo "ANTENNA FAIL: klayout is not installed"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
# each edit must have taken, or the copy checks what the kit's deck checks
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$edit" "$deck"; then
    echo "ANTENNA FAIL: the kit's deck has changed; the edit '$edit' did not apply"
    exit 1
  fi
done
start=$(date +%s)
klayout -b -r "$deck" -rd input="$layout" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="${THREADS:-4}" > "$out/antenna.log" 2>&1
status=$?
echo "antenna deck on $layout: $(( $(date +%s) - start )) s, exit $status"
if [ $status -ne 0 ]; then
  tail -5 "$out/antenna.log"
  echo "ANTENNA FAIL: the deck stopped with exit $status"
  exit 1
fi
if grep -q "ERROR\|Error:" "$out/antenna.log"; then
  grep -m5 "ERROR\|Error:" "$out/antenna.log"
  echo "ANTENNA FAIL: the deck logged an error"
  exit 1
fi
"${PYTHON_EXE:-python3}" "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb"
