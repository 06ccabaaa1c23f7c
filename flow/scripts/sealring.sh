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
  -rd width="$width" -rd height="$height" -rd output="$out"
