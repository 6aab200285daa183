# Damage to a good placed database: a macro turned to R180, a capture pin given a
# second shape on the south edge, and chain 3 cut after its first flop.

macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")
macro.setPlacementStatus("FIRM")

port = block.findBTerm("cap_tdata[0]")
layer = port.getBPins()[0].getBoxes()[0].getTechLayer()
pin = odb.dbBPin_create(port)
odb.dbBox_create(pin, layer, 100000, 0, 100024, 192)
pin.setPlacementStatus("FIRM")

port = block.findBTerm("scan_in[3]")
for iterm in port.getNet().getITerms():
    if iterm.getMTerm().getName() == "SI":
        first = iterm.getInst()
        for load in first.findITerm("QN").getNet().getITerms():
            if load.getMTerm().getName() == "SI":
                load.disconnect()
