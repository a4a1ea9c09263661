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
echo "density fill"
klayout -b -r "$flow/fill.py" -rd design="$design" -rd input="$results/6_2_sealed.gds" \
  -rd output="$results/6_3_filled.gds"

# Move the seal ring into the top cell
# The layout may add shapes to the design's top cell but no cell that the database lacks.
klayout -zz -r "$flow/flatten_extras.py" -rd design="$design" -rd input="$results/6_3_filled.gds" \
  -rd output="$results/6_final.gds"
echo "final layout: $results/6_final.gds"
