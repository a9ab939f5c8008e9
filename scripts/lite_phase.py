#!/usr/bin/env python3
"""Offset of lite_clk's rising edge from clk's that the layout's timing allows."""

import argparse
import sys

DIRECTIONS = [("lite_clk", "clk"), ("clk", "lite_clk")]
CHECKS = ["setup", "hold"]


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7 or fields[3] not in CHECKS:
                sys.exit(f"lite phase: {path}:{number}: unparsed line: {line.rstrip()}")
            corner, source, target, check = fields[:4]
            slacks[(corner, source, target, check)] = (float(fields[4]), fields[5], fields[6])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one lite_phase.tcl report per corner")
    args = parser.parse_args()

    print(f"{'corner':8} {'early (ns)':>10} {'late (ns)':>10}  limited by")
    for path in args.reports:
        slacks = read_slacks(path)
        corners = {key[0] for key in slacks}
        if len(corners) != 1:
            sys.exit(f"lite phase: {path}: expected one corner, found {sorted(corners)}")
        corner = corners.pop()
        for source, target in DIRECTIONS:
            for check in CHECKS:
                if (corner, source, target, check) not in slacks:
                    sys.exit(f"lite phase: {path}: no {check} slack from {source} to {target}")

        # A late lite_clk edge takes margin from lite-to-clk setup and clk-to-lite hold
        def slack(source, target, check):
            return slacks[(corner, source, target, check)][0]

        late = min((slack("lite_clk", "clk", "setup"), "lite_clk to clk setup"),
                   (slack("clk", "lite_clk", "hold"), "clk to lite_clk hold"))
        early = min((slack("lite_clk", "clk", "hold"), "lite_clk to clk hold"),
                    (slack("clk", "lite_clk", "setup"), "clk to lite_clk setup"))
        print(f"{corner:8} {early[0]:10.3f} {late[0]:10.3f}  early: {early[1]}, late: {late[1]}")
        if early[0] < 0 or late[0] < 0:
            sys.exit(f"lite phase: {corner}: a path between the clocks fails with the clocks aligned")


if __name__ == "__main__":
    main()
