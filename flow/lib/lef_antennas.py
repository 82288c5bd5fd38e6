# Antenna areas of a hardened block's pins

import os
import sys

import odb


def pin_gate_area(mterm):
    # The antenna checker takes the largest of a pin's entries, so this does too.
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, layer in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def pin_diff_area(mterm):
    return max((area for area, layer in mterm.getDiffArea()), default=0.0)


def block_areas(block):
    """Return the gate and diffusion areas on each signal pin's net, and the pin's layer."""
    areas = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        gate = 0.0
        diff = 0.0
        net = bterm.getNet()
        if net is not None:
            for iterm in net.getITerms():
                gate += pin_gate_area(iterm.getMTerm())
                diff += pin_diff_area(iterm.getMTerm())
        layer = None
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
        areas[bterm.getName()] = (bterm.getIoType(), gate, diff, layer)
    return areas


def antenna_lines(io_type, gate, diff, layer):
    # Every input states its gate area and every output its diffusion area, zero included,
    # so that a pin left out of the abstract is told apart from one that reaches nothing.
    lines = []
    if diff > 0 or io_type != "INPUT":
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
    if gate > 0 or io_type == "INPUT":
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
    return lines


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ODB"])
    block = database.getChip().getBlock()
    areas = block_areas(block)
    print(f"antenna areas of {len(areas)} signal pins of {block.getName()} from {os.environ['ODB']}", flush=True)

    # Put each pin's areas ahead of its first port
    path = os.environ["LEF"]
    with open(path) as lef:
        lines = lef.read().split("\n")
    written = set()
    pin = None
    out = []
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        elif words == ["PORT"] and pin in areas and pin not in written:
            out.extend(antenna_lines(*areas[pin]))
            written.add(pin)
        elif len(words) == 2 and words[0] == "END" and words[1] == pin:
            pin = None
        out.append(line)

    missing = sorted(set(areas) - written)
    if missing:
        print(f"FAIL: {len(missing)} pins of the layout are not in {path}, first {missing[0]}")
        sys.exit(1)
    with open(path + ".new", "w") as lef:
        lef.write("\n".join(out))
    os.replace(path + ".new", path)

    inputs = [area for area in areas.values() if area[0] == "INPUT"]
    print(f"Wrote antenna areas of {len(written)} pins into {path}: "
          f"{len(inputs)} inputs reach {sum(area[1] for area in inputs):.2f} um2 of gate, "
          f"{sum(1 for area in inputs if area[1] == 0)} of them none")


if __name__ == "__main__":
    main()
