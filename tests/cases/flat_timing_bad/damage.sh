#!/bin/sh
# Damaged copy of the flat timing inputs
set -eu
top=$1
part=$2
out=$3

# Copy both levels
mkdir -p "$out"
cp -r "$top" "$out/pea_top"
cp -r "$part" "$out/pea_part"

# Give one partition cell a master that has no timing view
sed -i '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nand2_unknown /' "$out/pea_part/layout/final.v"
echo "damage: one sg13g2_nand2_1 of pea_part renamed to sg13g2_nand2_unknown"

# Drop the partition's slow parasitics
rm "$out"/pea_part/parasitics/slow*.spef
echo "damage: pea_part/parasitics/slow*.spef removed"
