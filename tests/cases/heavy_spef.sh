#!/bin/bash
# Copy of a SPEF (first argument) with every capacitance, total and
# coupling, multiplied by a factor (second argument), to stdout
set -eu -o pipefail
awk -v factor="$2" '
  /^\*D_NET/ { $3 = $3 * factor; print; next }
  /^\*CAP/ { section = "cap"; print; next }
  /^\*(RES|CONN|END)/ { section = ""; print; next }
  section == "cap" && NF >= 3 { $NF = $NF * factor; print; next }
  { print }
' "$1"
