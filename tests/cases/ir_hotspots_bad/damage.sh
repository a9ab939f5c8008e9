#!/bin/sh
# Damaged copy of the IR inputs
set -e
top=$1
part=$2
out=$3
mkdir -p "$out/top" "$out/part"
cp "$top"/*.voltage.csv "$top"/*.log "$out/top/"
cp "$part"/*.voltage.csv "$part"/*.log "$out/part/"

# drop a band of the partition's VSS file and the south of the top's VDD file
awk -F, 'NR == 1 || $5 < 150 || $5 > 250' "$part/VSS.voltage.csv" > "$out/part/VSS.voltage.csv"
awk -F, 'NR == 1 || $5 >= 200' "$top/VDD.voltage.csv" > "$out/top/VDD.voltage.csv"
echo "ir_hotspots_bad: removed $(($(wc -l < "$part/VSS.voltage.csv") - $(wc -l < "$out/part/VSS.voltage.csv"))) rows" \
  "at y 150 to 250 um from the partition's VSS file"
echo "ir_hotspots_bad: removed $(($(wc -l < "$top/VDD.voltage.csv") - $(wc -l < "$out/top/VDD.voltage.csv"))) rows" \
  "south of y 200 um from the top's VDD file"
