# Damage to a good placed database: a macro turned to R180, a capture pin given a
# second shape on the south edge, chain 3 cut after its first flop and a cell moved
# into a macro keep-out.

macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")
macro.setPlacementStatus("FIRM")

port = block.findBTerm("cap_tdata[0]")
layer = port.getBPins()[0].getBoxes()[0].getTechLayer()
pin = odb.dbBPin_create(port)
odb.dbBox_create(pin, layer, 100000, 0, 100024, 192)
pin.setPlacementStatus("FIRM")

# The port buffer, if placement added one, is followed to the first flop.
net = block.findBTerm("scan_in[3]").getNet()
first = None
while first is None:
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    first = next((iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SI"), None)
    if first is None:
        net = loads[0].getInst().findITerm("Y").getNet()
for load in first.findITerm("QN").getNet().getITerms():
    if load.getMTerm().getName() == "SI":
        load.disconnect()

# The cell stays on the site grid of a row at that height, so that only the keep-out
# item catches it.
index = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64")
box = index.getBBox()
rows = {}
for row in block.getRows():
    rows[row.getOrigin()[1]] = (row.getOrigin()[0], row.getSite().getWidth())
row_y = next(y for y in sorted(rows) if box.yMin() < y < box.yMax() - 1000)
origin_x, site_width = rows[row_y]
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("INVx1_"))
cell.setLocation(box.xMax() + (origin_x - box.xMax()) % site_width, row_y)
