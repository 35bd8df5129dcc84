#!/bin/bash
# GDS stream-out, seal ring and fill
set -euo pipefail

results=${RESULTS_DIR:-build/pnr/results}
def=${GDS_DEF:-$results/final.def}
# Activ and poly fill had not ended after 27 minutes on a 3 mm die, so it is left out by default.
fill_options=${GDS_FILL_OPTIONS:-no_activ}
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
flow=$(dirname "$0")

# Stream the DEF and merge the kit cells
echo "gds: streaming $def"
klayout -zz -r "$flow/gds_stream.py" -rd def_file="$def" -rd gds_file="$results/dpp_chip_merged.gds"

# Add the seal ring around the die
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
read -r width height < <(awk '/^DIEAREA/ { print ($7 - $3) / 1000, ($8 - $4) / 1000; exit }' "$def")
echo "gds: seal ring ${width} x ${height} um"
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd width="$width" -rd height="$height" \
    -rd input="$results/dpp_chip_merged.gds" -rd output="$results/dpp_chip_sealed.gds"

# Fill inside the seal ring
fill_flags=()
for option in $fill_options; do
    fill_flags+=(-rd "$option")
done
echo "gds: fill ${fill_options:-(all layers)}"
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$results/dpp_chip.gds" "${fill_flags[@]}" \
    "$results/dpp_chip_sealed.gds"

test -s "$results/dpp_chip.gds"
echo "gds: wrote $results/dpp_chip.gds"
