import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("out")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)


def load():
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    return database, database.getChip().getBlock()


# AXI CLOCK PIN 10 UM INSIDE THE EAST EDGE
database, block = load()
pin = block.findBTerm("axi_clk").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
inset = 10 * block.getDbUnitsPerMicron()
x1, y1, x2, y2 = box.xMin() - inset, box.yMin(), box.xMax() - inset, box.yMax()
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, x1, y1, x2, y2)
odb.write_db(database, os.path.join(arguments.out, "off_edge.odb"))

# OUTPUT VALID WITHOUT A PIN
database, block = load()
for pin in list(block.findBTerm("out_valid").getBPins()):
    odb.dbBPin.destroy(pin)
odb.write_db(database, os.path.join(arguments.out, "no_shape.odb"))

# NO PORTS AT ALL
database, block = load()
for bterm in list(block.getBTerms()):
    odb.dbBTerm.destroy(bterm)
odb.write_db(database, os.path.join(arguments.out, "no_ports.odb"))
