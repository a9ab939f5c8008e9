# Damaged copy of the stitched partition

import sys

import odb

source, target = sys.argv[1:3]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()


# Flops of a chain, from its input port to its output port
def chain(number):
    flops = []
    net = block.findBTerm(f"scan_in[{number}]").getNet()
    while True:
        scan_inputs = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SCD"]
        if len(scan_inputs) != 1:
            return flops
        flops.append(scan_inputs[0].getInst())
        net = flops[-1].findITerm("Q").getNet()


# Leave out the middle flop of chain 1
flops = chain(1)
middle = len(flops) // 2
scan_input = flops[middle + 1].findITerm("SCD")
scan_input.disconnect()
scan_input.connect(flops[middle - 1].findITerm("Q").getNet())
print(f"damage: chain 1 skips {flops[middle].getName()}, {len(flops) - 1} flops left")

# Let the middle flop of chain 2 hold its own state
flops = chain(2)
middle = len(flops) // 2
scan_input = flops[middle].findITerm("SCD")
scan_input.disconnect()
scan_input.connect(flops[middle].findITerm("Q").getNet())
print(f"damage: chain 2 is broken at {flops[middle].getName()}")

odb.write_db(db, target)
print(f"damage: wrote {target}")
