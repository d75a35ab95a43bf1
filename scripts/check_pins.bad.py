#!/usr/bin/env python3
"""A spoiled copy of a top database, on which the pin check must fail: run with openroad -python."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def move(name, dx, dy):
    bpin = block.findBTerm(name).getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    x0, y0, x1, y1 = box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy
    odb.dbBox.destroy(box)
    odb.dbBox.create(bpin, layer, x0, y0, x1, y1)


def x_of(name):
    return block.findBTerm(name).getBPins()[0].getBoxes()[0].xMin()


# One west pin up a track and one south pin east a track
move("slot_valid", 0, 48)
print("slot_valid up 0.048 um")
move("ct_tvalid", 48, 0)
print("ct_tvalid east 0.048 um")

# Two north pins swapped
shift = x_of("csr_ack") - x_of("csr_req")
move("csr_req", shift, 0)
move("csr_ack", -shift, 0)
print("csr_req and csr_ack swapped")

odb.write_db(db, target)
