# TopMetal2 strap beside a wide strap

# Add a 6 um VSS line 3 um above the lowest VDD strap, along 200 um of it
tech = database.getTech()
layer = tech.findLayer("TopMetal2")
micron = block.getDbUnitsPerMicron()
straps = []
for box in block.findNet("VDD").getSWires()[0].getWires():
    if not box.isVia() and box.getTechLayer().getName() == "TopMetal2" and box.getDX() > box.getDY():
        straps.append(box)
strap = min(straps, key=lambda box: box.yMin())
wire = odb.dbSWire.create(block.findNet("VSS"), "ROUTED")
bottom = strap.yMax() + 3 * micron
odb.dbSBox.create(wire, layer, strap.xMin() + 100 * micron, bottom, strap.xMin() + 300 * micron, bottom + 6 * micron, "STRIPE")
print(f"6 um VSS line added 3 um above the VDD strap at y = {strap.yMin() / micron:.2f} um")
