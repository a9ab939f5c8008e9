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

odb.write_db(db, target)
print(f"damage: wrote {target}")
