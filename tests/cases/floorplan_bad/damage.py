# Damaged copy of the placed partition

import sys

import odb

source, target = sys.argv[1:3]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
core = block.getCoreArea()
insts = sorted(block.getInsts(), key=lambda inst: inst.getName())
srams = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# Mirror the westernmost SRAM
sram = min(srams, key=lambda inst: inst.getBBox().xMin())
before = sram.getBBox()
x0, y0 = before.xMin(), before.yMin()
sram.setPlacementStatus("PLACED")
sram.setOrient("MX")
after = sram.getBBox()
origin = sram.getLocation()
sram.setLocation(origin[0] + x0 - after.xMin(), origin[1] + y0 - after.yMin())
sram.setPlacementStatus("FIRM")
print(f"damage: {sram.getName()} mirrored to MX")

# Move a cell into the halo below an SRAM
cell = cells[0]
cell.setPlacementStatus("PLACED")
box = sram.getBBox()
cell.setLocation(box.xMin() + 20000, box.yMin() - 3780)
print(f"damage: {cell.getName()} moved 3.78 um below {sram.getName()}")

# Move she_out[0] one pin pitch north of shw_in[0]
pin = block.findBTerm("she_out[0]").getBPins()[0]
shape = pin.getBoxes()[0]
layer = shape.getTechLayer()
x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
odb.dbBox.destroy(shape)
odb.dbBox.create(pin, layer, x0, y0 + 1680, x1, y1 + 1680)
print("damage: she_out[0] moved 1.68 um north")

# Move clk to the north edge
pin = block.findBTerm("clk").getBPins()[0]
shape = pin.getBoxes()[0]
layer = shape.getTechLayer()
height = shape.yMax() - shape.yMin()
top = block.getDieArea().yMax()
x0, x1 = shape.xMin(), shape.xMax()
odb.dbBox.destroy(shape)
odb.dbBox.create(pin, layer, x0, top - height, x1, top)
print("damage: clk moved to the north edge")

# Add a flip-flop without scan
flop = odb.dbInst.create(block, db.findMaster("sg13g2_dfrbp_1"), "damage_plain_flop")
flop.setLocation(core.xMin(), core.yMin())
flop.setPlacementStatus("PLACED")
print("damage: added sg13g2_dfrbp_1 damage_plain_flop")

# Add buffers worth 15% of the core, away from the SRAMs
buffer = db.findMaster("sg13g2_buf_16")
count = int(0.15 * core.dx() * core.dy() / (buffer.getWidth() * buffer.getHeight()))
for index in range(count):
    inst = odb.dbInst.create(block, buffer, f"damage_buffer_{index}")
    inst.setLocation((core.xMin() + core.xMax()) // 2, core.yMin())
    inst.setPlacementStatus("PLACED")
print(f"damage: added {count} sg13g2_buf_16")


# Put a cell ahead of a load pin
def insert_ahead(load, master, name):
    inst = odb.dbInst.create(block, db.findMaster(master), name)
    inst.setLocation(*load.getInst().getLocation())
    inst.setPlacementStatus("PLACED")
    output = odb.dbNet.create(block, f"{name}_out")
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            iterm.connect(output)
        elif iterm.isInputSignal():
            iterm.connect(load.getNet())
    load.disconnect()
    load.connect(output)
    return inst


# Stitch four chains in name order
scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdfrbp")]
chains = [scan_flops[chain::4] for chain in range(4)]
for chain, flops in enumerate(chains):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    for flop in flops:
        flop.findITerm("SCD").disconnect()
        flop.findITerm("SCD").connect(net)
        net = flop.findITerm("Q").getNet()
    port = block.findBTerm(f"scan_out[{chain}]")
    port.disconnect()
    port.connect(net)
print(f"damage: stitched {len(scan_flops)} scan flops into 4 chains")

# Pass a hop of chain 0 through a delay cell, a buffer and a diode, which the check must follow
load = chains[0][1].findITerm("SCD")
insert_ahead(load, "sg13g2_dlygate4sd3_1", "damage_delay")
insert_ahead(load, "sg13g2_buf_2", "damage_hop_buffer")
diode = odb.dbInst.create(block, db.findMaster("sg13g2_antennanp"), "damage_diode")
diode.setLocation(*load.getInst().getLocation())
diode.setPlacementStatus("PLACED")
diode.findITerm("A").connect(load.getNet())
print(f"damage: delay cell, buffer and diode ahead of {load.getInst().getName()}/SCD")

# Put an inverter and a buffer into a hop of chain 1
load = chains[1][len(chains[1]) // 2].findITerm("SCD")
insert_ahead(load, "sg13g2_inv_1", "damage_chain_inverter")
insert_ahead(load, "sg13g2_buf_1", "damage_inverter_buffer")
print(f"damage: inverter ahead of {load.getInst().getName()}/SCD")

# Feed one scan enable through an inverter
load = scan_flops[0].findITerm("SCE")
insert_ahead(load, "sg13g2_inv_1", "damage_enable_inverter")
print(f"damage: inverter ahead of {load.getInst().getName()}/SCE")

odb.write_db(db, target)
print(f"damage: wrote {target}")
