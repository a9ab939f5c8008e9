#!/bin/sh
# Level targets that pass on every exported setting: write the damaged Makefile to $1
sed 's/^level_make = .*/level_make = $(MAKE) LEVEL=$(1)/' Makefile > "$1"
grep -q '^level_make = $(MAKE) LEVEL=$(1)$' "$1" || { echo "damage: no level_make line in Makefile"; exit 1; }
