"""Strict antenna check of a GDS

Runs the kit's antenna deck with two changes, on a run-time copy: a diode
counts only from the metal layer that joins it to the gate, and the flag that
lets any joined diode lift a net to the diode rule's ratio is cleared. The
kit's own deck passes a gate whose diode only a higher metal joins, and
sign-off reads neither the metal nor the gates inside a hardened block.
Every gate at or over a ratio limit fails, with its worst ratio.

Usage: antenna_strict.py --gds FILE --top CELL --work DIR [--threads N]
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Edits to the kit's deck: (pattern, replacement, matches expected)
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]


def fail(message):
    print(f"antenna: ERROR {message}")
    sys.exit(2)


def strict_deck(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    source = os.path.join(pdk, DECK)
    if not os.path.isfile(source):
        fail(f"no kit deck at {source}")
    with open(source) as handle:
        text = handle.read()

    # Apply each edit exactly where the kit's deck has it
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            fail(f"the kit's deck has {count} matches of {pattern!r}, not {expected}")
    script_dir = os.path.dirname(source)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{script_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck sets script_dir {count} times, not once")

    deck = os.path.join(work, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {path} does not parse: {error}")
    categories = [element.findtext("name") for element in root.iterfind("categories/category")]
    missing = [name for name in ("Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.g") if name not in categories]
    if missing:
        fail(f"report {path} lacks the categories {missing}")

    gates = {}
    for item in root.iterfind("items/item"):
        category = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.iterfind("values/value")]
        shape = next((value for value in values if value.startswith(("polygon:", "box:"))), None)
        if shape is None:
            fail(f"item of {category} without a shape: {values}")
        points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
        if not points:
            fail(f"item of {category} with an unread shape: {shape}")
        x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
        y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
        properties = dict(re.findall(r"\[#(\w+)\] float: ([\d.eE+-]+)", " ".join(values)))
        key = f"{x:.2f}/{y:.2f}"
        gate = gates.setdefault(key, {"rules": [], "metal": 0.0, "via": 0.0})
        gate["rules"].append(category)
        for name, value in properties.items():
            if name == "m1_ratio" or name.startswith("sum_m1_"):
                gate["metal"] = max(gate["metal"], float(value))
            elif name.startswith("sum_v"):
                gate["via"] = max(gate["via"], float(value))
    return categories, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")

    # The deck reads a relative report path from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = strict_deck(args.work)
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)

    # Run the deck
    print(f"antenna: strict deck on {args.gds} ({args.top}), {args.threads} threads")
    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    with open(os.path.join(args.work, "klayout.out"), "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    print(f"antenna: deck ran {time.time() - start:.0f} s")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode} (see {args.work}/klayout.out)")

    # Report each gate over a limit once, with its worst cumulative ratio
    categories, gates = read_report(report)
    print(f"antenna: {len(categories)} rules read, {len(gates)} gates over a limit")
    for key, gate in sorted(gates.items(), key=lambda entry: -entry[1]["metal"]):
        print(f"FAIL gate/{key}: metal ratio {gate['metal']:.1f}, via ratio {gate['via']:.1f}, {', '.join(gate['rules'])}")
    if gates:
        print(f"antenna: FAIL, {len(gates)} gates over a limit")
        sys.exit(1)
    print("antenna: PASS")


if __name__ == "__main__":
    main()
