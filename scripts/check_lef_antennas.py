# Antenna areas in a partition's abstract against its layout

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from lef_antennas import block_areas, pin_diff_area, pin_gate_area  # noqa: E402

TOLERANCE_UM2 = 0.0005
failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL: {message}", flush=True)


def stated(mterm):
    """Return whether the LEF gives the pin a gate area and a diffusion area."""
    gate = mterm.hasDefaultAntennaModel() and len(mterm.getDefaultAntennaModel().getGateArea()) > 0
    return gate, len(mterm.getDiffArea()) > 0


# Read the layout and the abstract, each into a database of its own
for name in ("ODB", "LEF", "TECH_LEF"):
    if not os.path.isfile(os.environ.get(name, "")):
        fail(f"{name} is not a file: {os.environ.get(name, '')}")
        sys.exit(1)
layout = odb.dbDatabase.create()
odb.read_db(layout, os.environ["ODB"])
block = layout.getChip().getBlock()
print(f"layout {os.environ['ODB']}", flush=True)
expected = block_areas(block)

abstract = odb.dbDatabase.create()
odb.read_lef(abstract, os.environ["TECH_LEF"])
odb.read_lef(abstract, os.environ["LEF"])
master = abstract.findMaster(block.getName())
if master is None:
    fail(f"{os.environ['LEF']} has no macro {block.getName()}")
    sys.exit(1)
print(f"abstract {os.environ['LEF']}", flush=True)

# Compare every signal pin
inputs = 0
outputs = 0
for mterm in master.getMTerms():
    name = mterm.getName()
    if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    if name not in expected:
        fail(f"pin {name} of the abstract is not a pin of the layout")
        continue
    io_type, gate, diff, layer = expected.pop(name)
    has_gate, has_diff = stated(mterm)
    if io_type == "INPUT":
        inputs += 1
    else:
        outputs += 1

    # Inputs need their gate area and outputs their diffusion area, and either needs the other
    # where its net reaches some
    if (io_type == "INPUT" or gate > 0) and not has_gate:
        fail(f"pin {name} has no ANTENNAGATEAREA, where the layout reaches {gate:.4f} um2 of gate")
    elif has_gate and abs(pin_gate_area(mterm) - gate) > TOLERANCE_UM2:
        fail(f"pin {name}: ANTENNAGATEAREA {pin_gate_area(mterm):.4f} um2, the layout {gate:.4f} um2")
    if (io_type != "INPUT" or diff > 0) and not has_diff:
        fail(f"pin {name} has no ANTENNADIFFAREA, where the layout has {diff:.4f} um2 of diffusion on it")
    elif has_diff and abs(pin_diff_area(mterm) - diff) > TOLERANCE_UM2:
        fail(f"pin {name}: ANTENNADIFFAREA {pin_diff_area(mterm):.4f} um2, the layout {diff:.4f} um2")
for name in sorted(expected):
    fail(f"pin {name} of the layout is not in the abstract")

if inputs == 0 or outputs == 0:
    fail(f"{inputs} inputs and {outputs} outputs compared")
if failures:
    print(f"lef_antennas: {failures} failures")
    sys.exit(1)
print(f"pass: {inputs} inputs state their gate area and {outputs} outputs their diffusion area, "
      f"each within {TOLERANCE_UM2} um2 of the layout")
print("lef_antennas: the abstract carries the layout's antenna areas")
