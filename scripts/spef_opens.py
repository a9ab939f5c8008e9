"""List the nets that a SPEF leaves open.

Usage: python3 scripts/spef_opens.py FILE.spef

A net is open when the resistors of its parasitic network do not join its
driver to each of its loads, as sign-off's parasitics check reads it (a
router's partial reroute of a net can leave wire pieces that extraction
does not join). Prints one database net name a line (hierarchy dots and
slashes unescaped) and a count on stderr; fails when the file has no nets.
"""
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    names, opens, count = {}, [], 0
    in_map, section, key, conn, links = False, None, None, [], {}

    def finish():
        nonlocal count
        count += 1
        drivers = [node for node, direction in conn if direction == "O"]
        loads = [node for node, direction in conn if direction != "O"]
        if len(drivers) != 1 or not loads or not links:
            return
        reached, stack = {drivers[0]}, [drivers[0]]
        while stack:
            for other in links.get(stack.pop(), ()):
                if other not in reached:
                    reached.add(other)
                    stack.append(other)
        if any(load not in reached for load in loads):
            name = names.get(key, key)
            opens.append(name.replace("\\.", ".").replace("\\/", "/"))

    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map, section, key, conn, links = False, None, line.split()[1], [], {}
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif key is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                finish()
                key = None
            elif section == "conn" and line.startswith(("*I ", "*P ")):
                fields = line.split()
                direction = fields[2]
                # A port drives the net when it is an input of the level
                if fields[0] == "*P":
                    direction = {"I": "O", "O": "I"}.get(direction, direction)
                conn.append((fields[1], direction))
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    links.setdefault(fields[1], []).append(fields[2])
                    links.setdefault(fields[2], []).append(fields[1])
    if not count:
        sys.exit(f"spef_opens: no nets in {sys.argv[1]}")
    for name in opens:
        print(name)
    print(f"spef_opens: {len(opens)} of {count} nets open in {sys.argv[1]}", file=sys.stderr)


main()
