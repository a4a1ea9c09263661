#!/bin/bash
# Seal ring and density fill

set -euo pipefail
design=$1
results=$2
flow=$(dirname "$0")
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# Read the die from the final DEF
units=$(awk '/^UNITS DISTANCE MICRONS/ {print $4}' "$results/6_final.def")
read -r die_width die_height < <(awk -v units="$units" '/^DIEAREA/ {print ($7 - $3) / units, ($8 - $4) / units}' \
  "$results/6_final.def")

# Add the kit's seal ring at the die edge
# The generator's width runs along y.
echo "seal ring around ${die_width} x ${die_height} um"
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd width="$die_height" -rd height="$die_width" \
  -rd input="$results/6_1_merged.gds" -rd output="$results/6_2_sealed.gds"

# Fill every layer up to the density rules
# The kit's filler leaves the metals under 25% over the core and needs hours for active and poly fill on this die.
# The fill takes about 4 minutes with its 8 workers and 7 with 4 (FILL_THREADS), so a run past FILL_TIMEOUT
# seconds has stalled and is stopped to fail the build.
fill_timeout=${FILL_TIMEOUT:-1200}
echo "density fill, time-out ${fill_timeout} s"
fill_start=$SECONDS
status=0
timeout --kill-after=30 "$fill_timeout" klayout -b -r "$flow/fill.py" -rd design="$design" \
  -rd input="$results/6_2_sealed.gds" -rd output="$results/6_3_filled.gds" \
  ${FILL_THREADS:+-rd threads="$FILL_THREADS"} || status=$?
if [ "$status" -ne 0 ]; then
  rm -f "$results/6_3_filled.gds"
  if [ "$status" -eq 124 ] || [ $((SECONDS - fill_start)) -ge "$fill_timeout" ]; then
    echo "ERROR: density fill stopped after ${fill_timeout} s (FILL_TIMEOUT), no filled layout written" >&2
  else
    echo "ERROR: density fill failed with exit code $status" >&2
  fi
  exit 1
fi

# Move the seal ring into the top cell
# The layout may add shapes to the design's top cell but no cell that the database lacks.
klayout -zz -r "$flow/flatten_extras.py" -rd design="$design" -rd input="$results/6_3_filled.gds" \
  -rd output="$results/6_final.gds"
echo "final layout: $results/6_final.gds"
