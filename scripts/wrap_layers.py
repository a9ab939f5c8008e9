#!/usr/bin/env python3
# Wrap wire by layer

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Sum the routed wire of the wrap's nets by layer from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--repeater", default="wrap_repeater", help="instance name prefix of the wrap's repeaters")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"wrap_layers: cannot read {args.def_file}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nNETS " not in text or "END NETS" not in text:
        sys.exit(f"wrap_layers: {args.def_file} has no units or no NETS section")
    units = int(units.group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]

    # Add up each routed segment of every net that touches a repeater
    lengths = collections.Counter()
    nets = 0
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*(?:\w+\s*)?)+)")
    for entry in section.split(";\n"):
        if f"( {args.repeater}" not in entry:
            continue
        nets += 1
        for match in segment.finditer(entry):
            last_x = last_y = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2)):
                x = last_x if x == "*" else int(x)
                y = last_y if y == "*" else int(y)
                if last_x is not None:
                    lengths[match.group(1)] += (abs(x - last_x) + abs(y - last_y)) / units
                last_x, last_y = x, y
    if not nets or not lengths:
        sys.exit(f"wrap_layers: no routed net touches an instance named {args.repeater}*")

    # Report each layer's share
    total = sum(lengths.values())
    print(f"wrap_layers: {nets} nets, {total / 1000:.1f} mm of wire")
    for layer, length in sorted(lengths.items()):
        print(f"wrap_layers: {layer} {length / 1000:.1f} mm ({100 * length / total:.0f}%)")


if __name__ == "__main__":
    main()
