import odb


def apply(block):
    # a north macro mirrored like the south row
    for inst in block.getInsts():
        if inst.getName().endswith("u_sbuf1.u_macro"):
            inst.setPlacementStatus("PLACED")
            inst.setOrient("MX")

    # a scan input moved to the north edge
    bterm = block.findBTerm("scan_in[0]")
    box = bterm.getBPins()[0].getBoxes()[0]
    layer, left, width = box.getTechLayer(), box.xMin(), box.getDX()
    odb.dbBPin.destroy(bterm.getBPins()[0])
    pin = odb.dbBPin.create(bterm)
    top = block.getDieArea().yMax()
    odb.dbBox.create(pin, layer, left, top - width, left + width, top)
    pin.setPlacementStatus("PLACED")

    # a capture flop dropped beside the fence
    for inst in block.getInsts():
        if inst.getName().startswith("u_rx_capture.") and inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf"):
            fence = block.findRegion("rx_capture").getBoundaries()[0]
            inst.setLocation(fence.xMax() + 20000, fence.yMin())
            break
