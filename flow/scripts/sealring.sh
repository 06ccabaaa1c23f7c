#!/bin/bash
# Seal ring of a die, drawn by the kit's own PCell script.
# usage: sealring.sh DEF OUT_GDS
set -euo pipefail

def=$1
out=$2

# die size from the def, in um
read -r units width height < <(awk '
  /^UNITS DISTANCE MICRONS/ { units = $4 }
  /^DIEAREA/ { print units, ($7 - $3) / units, ($8 - $4) / units; exit }' "$def")
echo "seal ring for a die of $width x $height um"

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
klayout -n sg13g2 -zz -r "$KLAYOUT_PATH/tech/scripts/sealring.py" \
  -rd width="$width" -rd height="$height" -rd output="$out.part"
# written again without dates, so that the same die gives the same bytes
"$PYTHON_EXE" - "$out.part" "$out" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
writer = db.SaveLayoutOptions()
writer.gds2_write_timestamps = False
layout.write(sys.argv[2], writer)
PY
rm "$out.part"
