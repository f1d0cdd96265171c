"""Signal wires that enter the keep-out, read with OpenDB's path iterator.

usage: openroad -python tests/keepout_wires.py DATABASE X1 Y1 X2 Y2   (the keep-out in database units)

Prints one ENTRY line for each net with a segment, via or patch that overlaps the box, then ENTERING and the count.
The path iterator gives each patch its own box, which the Tcl wire decoder cannot hand back, so the layout
measurement (tests/measure_layout.tcl) calls this script.
"""

import sys

import odb


def main(argv):
    if len(argv) != 6:
        raise SystemExit(__doc__)
    database = argv[1]
    x1, y1, x2, y2 = (int(value) for value in argv[2:6])
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        raise SystemExit(f"cannot read {database}")
    block = db.getChip().getBlock()
    entering = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        found = None
        while found is None and paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape.getBox()
                if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                    layer = shape.shape.getTechLayer()
                    found = (layer.getName() if layer is not None else "via", box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    break
        if found is not None:
            entering += 1
            print("ENTRY", net.getName(), *found)
    print("ENTERING", entering)


if __name__ == "__main__":
    main(sys.argv)
