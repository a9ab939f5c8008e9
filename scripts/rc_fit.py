"""Fit wire capacitance and resistance per routing layer to an extracted SPEF.

Usage: openroad -python scripts/rc_fit.py FINAL.odb CORNER.spef

Reads the routed wires of every signal net of the database, and the total
capacitance and the sum of the resistors of each net from the SPEF (scaled
by its C_UNIT and R_UNIT), and fits one capacitance and one resistance per
unit length for each of Metal2 to Metal5 by least squares over the nets
with at least 50 um of wire. The resistors of a net also hold its vias, which
the fit spreads over its wire. The flow's wire estimates come from this fit
on both levels' sign-off SPEF at slow. Fails when the inputs do not give a
fit.
"""
import sys

import numpy as np
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def spef_nets(path):
    """Total capacitance in pF and resistor sum in ohm of each net, by unescaped name."""
    names, caps, resistances = {}, {}, {}
    cap_scale, res_scale = None, None
    with open(path) as handle:
        in_map, in_res, key = False, False, None
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map, in_res = False, False
                _, key, cap = line.split()[:3]
                caps[key] = float(cap)
                resistances[key] = 0.0
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
            elif in_res:
                fields = line.split()
                if len(fields) >= 4:
                    resistances[key] += float(fields[3])
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if cap_scale is None or res_scale is None or not caps:
        sys.exit(f"rc_fit: no C_UNIT, no R_UNIT or no nets in {path}")
    return {names.get(key, key).replace("\\", ""): (cap * cap_scale, resistances[key] * res_scale)
            for key, cap in caps.items()}


def wire_lengths(net):
    """Routed length in um on each layer."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer, previous = None, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return lengths
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, previous = decoder.getLayer().getName(), None
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            if previous is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / 1000.0
            previous = point
        elif op == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer().getName()
        elif op == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    nets = spef_nets(sys.argv[2])
    rows, totals, sums = [], [], []
    for net in block.getNets():
        name = net.getName().replace("\\", "")
        if net.getSigType() in ("POWER", "GROUND") or name not in nets or net.getWire() is None:
            continue
        lengths = wire_lengths(net)
        if sum(lengths.values()) < 50.0:
            continue
        rows.append([lengths[layer] for layer in LAYERS])
        totals.append(nets[name][0])
        sums.append(nets[name][1])
    if len(rows) < 100:
        sys.exit(f"rc_fit: only {len(rows)} nets with wires matched the SPEF")
    fit, *_ = np.linalg.lstsq(np.array(rows), np.array(totals), rcond=None)
    res_fit, *_ = np.linalg.lstsq(np.array(rows), np.array(sums), rcond=None)
    print(f"rc_fit: {len(rows)} nets")
    for layer, value, res_value, length in zip(LAYERS, fit, res_fit, np.array(rows).sum(axis=0)):
        print(f"rc_fit: {layer} {value * 1e3:.4f} fF/um {res_value:.4f} ohm/um over {length / 1e3:.0f} mm")


main()
