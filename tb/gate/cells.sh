#!/usr/bin/env bash
# Cell models for gate-level simulation, from the kit's RVT models
#
# The kit ships behavioural models for the _R cells only. The _L and _SL
# cells have the same functions, so each model is written once a threshold
# under its own suffix. Every flop output gets a 20 ps clock-to-output delay:
# the models have zero delay, and without it a flop on a late branch of the
# clock tree samples the new value of a flop on an early branch.
set -euo pipefail

output=$1
models=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
files=("$models"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA,SEQ}_RVT_TT_*.v "$models"/empty.v)
for file in "${files[@]}"; do
  [[ -r $file ]] || { echo "cells.sh: $file missing" >&2; exit 1; }
done

mkdir -p "$(dirname "$output")"
{
  for threshold in L SL; do
    awk -v suffix="_ASAP7_75t_$threshold" '
      /^module / { flop = 0 }
      /altos_dff(_[rs]+(_[01])?)? *\(/ { flop = 1 }
      flop && /^[ \t]*buf \(Q/ { sub(/buf \(/, "buf #(0.02) (") }
      { gsub(/_ASAP7_75t_R/, suffix); print }
    ' "${files[@]}"
  done
} > "$output.new"

count=$(grep -c '^module [A-Za-z0-9]*_ASAP7_75t_L ' "$output.new")
delayed=$(grep -c 'buf #(0.02)' "$output.new")
if (( count < 200 || delayed < 20 )); then
  echo "cells.sh: only $count cells and $delayed delayed flop outputs in $output" >&2
  exit 1
fi
mv "$output.new" "$output"
echo "cells.sh: $count cells a threshold, $((delayed / 2)) flops with an output delay"
