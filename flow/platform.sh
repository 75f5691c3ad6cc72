#!/usr/bin/env bash
# Run-time ASAP7 platform for Brunig-TGEN, built from the installed kit
set -euo pipefail

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${1:-build/platform}

# Withdrawn in the memory release we sign off against
withdrawn=fakeram_256x128

# Macros of the design: replay store and event log, template store, script store
macros="fakeram_256x64 fakeram7_64x256 fakeram7_2048x39"

# Standard cells: LVT first, SLVT for critical paths
vts="L SL"
corners="SS TT FF"

rm -rf "$out"
mkdir -p "$out"/lef "$out"/lib "$out"/gds "$out"/klayout "$out"/openroad

# Technology and cell views
cp "$kit"/lef/asap7_tech_1x_201209.lef "$out"/lef/
for vt in $vts; do
  cp "$kit"/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef "$out"/lef/
  cp "$kit"/gds/asap7sc7p5t_28_${vt}_220121a.gds "$out"/gds/
  for corner in $corners; do
    for group in AO INVBUF OA SIMPLE; do
      source_lib=$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz)
      gunzip -c "$source_lib" > "$out"/lib/$(basename "$source_lib" .gz)
    done
    cp "$kit"/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib "$out"/lib/
  done
done

# Macro views; the kit ships no GDS for the fakerams
for macro in $macros; do
  cp "$kit"/lef/$macro.lef "$out"/lef/
  cp "$kit"/lib/NLDM/$macro.lib "$out"/lib/
done

# Layout and extraction set-up
cp "$kit"/KLayout/asap7.lyt "$kit"/KLayout/asap7.lyp "$kit"/drc/asap7.lydrc "$out"/klayout/
cp "$kit"/rcx_patterns.rules "$out"/openroad/
cp "$kit"/setRC.tcl "$out"/openroad/layer_rc.tcl
cp "$kit"/openRoad/make_tracks.tcl "$out"/openroad/tracks.tcl

# The withdrawn macro must be absent from every view
if grep -rl "$withdrawn" "$out"; then
  echo "platform: $withdrawn found in the views above" >&2
  exit 1
fi

# Macro Liberty is characterized at one corner only. Record it, so that the
# flow reads the same view at every corner with the 10% derate.
{
  printf '%-18s %-9s %-9s %-8s %-8s %s\n' macro width_um height_um volts celsius corners
  for macro in $macros; do
    lef="$out"/lef/$macro.lef
    lib="$out"/lib/$macro.lib
    size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$lef")
    volts=$(awk -F'[:;]' '/nom_voltage/ { gsub(/ /, "", $2); print $2; exit }' "$lib")
    celsius=$(awk -F'[:;]' '/nom_temperature/ { gsub(/ /, "", $2); print $2 + 0; exit }' "$lib")
    conditions=$(grep -c 'operating_conditions *(' "$lib")
    if [[ "$volts" != 0.7 || "$celsius" != 25 || "$conditions" != 1 ]]; then
      echo "platform: $macro Liberty is not the single typical view expected (V=$volts T=$celsius)" >&2
      exit 1
    fi
    printf '%-18s %-9s %-9s %-8s %-8s %s\n' $macro $size "$volts" "$celsius" typical-only
  done
} > "$out"/macros.txt

(cd "$out" && find . -type f ! -name manifest.sha256 | sort | xargs sha256sum) > "$out"/manifest.sha256
cat "$out"/macros.txt
echo "platform: $(wc -l < "$out"/manifest.sha256) files in $out, no view of $withdrawn"
