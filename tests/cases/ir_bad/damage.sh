#!/bin/sh
# Damaged copy of the IR inputs
set -e
top=$1
part=$2
out=$3
mkdir -p "$out/top" "$out/part"
cp "$top"/*.voltage.csv "$out/top/"
cp "$part"/*.voltage.csv "$out/part/"

# cut the voltage off one row of the partition's VDD file
sed -i '3s/,[^,]*$/,/' "$out/part/VDD.voltage.csv"
echo "ir_bad: $out/part/VDD.voltage.csv line 3: $(sed -n 3p "$out/part/VDD.voltage.csv")"
