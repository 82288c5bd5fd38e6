# TopMetal2 spacing beside wide lines

import os
import sys

import klayout.db as kdb

SPACING_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
PROBE_UM = 20.0
TOPMETAL2_GDS = (134, 0)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def boxes_from_database(path, edit):
    import odb

    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        fail(f"{path} could not be read")
    block = database.getChip().getBlock()
    if edit:
        print(f"editing the database with {edit}", flush=True)
        exec(open(edit).read(), {"odb": odb, "block": block, "database": database})
    boxes = []
    counts = {"supply wires": 0, "pins": 0, "macro shapes": 0}

    # Supply straps and rings
    # Signal nets are left out, since the top routes them no higher than Metal5.
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    boxes.append(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    counts["supply wires"] += 1

    # Block pins
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                    boxes.append(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    counts["pins"] += 1

    # Pins and obstructions of macros and partitions, placed as their instances
    for inst in block.getInsts():
        master = inst.getMaster()
        shapes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                shapes += list(mpin.getGeometry())
        for shape in shapes:
            if shape.getTechLayer() is None or shape.getTechLayer().getName() != "TopMetal2":
                continue
            rect = shape.getBox()
            inst.getTransform().apply(rect)
            boxes.append(kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            counts["macro shapes"] += 1

    print(", ".join(f"{count} {kind}" for kind, count in counts.items()) + " on TopMetal2", flush=True)
    return boxes, block.getDbUnitsPerMicron()


def main():
    source = os.environ.get("GDS") or os.environ.get("ODB")
    if not source:
        fail("neither GDS nor ODB is given")
    if not os.path.isfile(source):
        fail(f"{source} does not exist")
    print(f"TopMetal2 spacing of {source}", flush=True)

    # Collect the TopMetal2 shapes
    region = kdb.Region()
    if os.environ.get("GDS"):
        layout = kdb.Layout()
        layout.read(source)
        top = layout.top_cell()
        layer = layout.find_layer(*TOPMETAL2_GDS)
        if top is None or layer is None:
            fail(f"{source} has no top cell or no TopMetal2 drawing layer")
        region = kdb.Region(top.begin_shapes_rec(layer))
        per_micron = round(1.0 / layout.dbu)
        print(f"{region.count()} shapes on TopMetal2 in {top.name}", flush=True)
    else:
        boxes, per_micron = boxes_from_database(source, os.environ.get("EDIT"))
        for box in boxes:
            region.insert(box)
    if region.is_empty():
        fail("the layout has no TopMetal2")
    region.merge()

    # Find the parts of lines wider than the limit
    half = round(WIDE_UM * per_micron / 2)
    wide = region.sized(-half).sized(half)
    print(f"{wide.count()} TopMetal2 lines wider than {WIDE_UM} um", flush=True)

    # Measure spacing to every wide line over parallel runs longer than the limit
    # Shielding stays off, because each wide line's own edges lie on both layers and would
    # otherwise hide its neighbours.
    run = round(RUN_UM * per_micron) + 1
    probe = region.separation_check(wide, round(PROBE_UM * per_micron), False, kdb.Metrics.Projection, None, run, None, False)
    close = region.separation_check(wide, round(SPACING_UM * per_micron), False, kdb.Metrics.Projection, None, run, None, False)
    places = sorted({pair.bbox() for pair in close.each()}, key=lambda box: (box.left, box.bottom))
    if probe.is_empty():
        print(f"no wide line has a neighbour within {PROBE_UM} um over a run of more than {RUN_UM} um")
    else:
        least = min(pair.distance() for pair in probe.each()) / per_micron
        print(f"least spacing beside a wide line over a run of more than {RUN_UM} um: {least:.3f} um")

    if places:
        for box in places[:10]:
            print(f"  lines {min(box.width(), box.height()) / per_micron:.3f} um apart from ({box.left / per_micron:.2f},"
                  f" {box.bottom / per_micron:.2f}) to ({box.right / per_micron:.2f}, {box.top / per_micron:.2f})")
        fail(f"TopMetal2 lines closer than {SPACING_UM} um run beside a line wider than {WIDE_UM} um for more than"
             f" {RUN_UM} um, {len(places)} in all")
    print(f"topmetal2_spacing: every line beside a wide one keeps {SPACING_UM} um")


main()
