#!/bin/bash
# Copies a def with its first via definition renamed, so that the routing
# names a via that the def no longer defines.
set -euo pipefail
awk '
  /^VIAS / { in_vias = 1 }
  in_vias && !renamed && /^ *- / { sub(/- [^ ]+/, "- renamed_via"); renamed = 1 }
  /^END VIAS/ { in_vias = 0 }
  { print }' "$1" > "$2"
