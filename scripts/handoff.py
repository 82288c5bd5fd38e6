# Hand-off views of both levels

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ": ("typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}
MODES = ("func", "shift")
LEVELS = ("pdr_top", "pdr_egress")
SRAM_WIDE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_DESCRIPTOR = "RM_IHPSG13_1P_256x48_c2_bm_bist"
MANIFEST_START = ".. manifest-start"
MANIFEST_END = ".. manifest-end"
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_hashes(path):
    """Return the hashes of a sha256sum listing by absolute path, with None for a missing file."""
    hashes = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            hashes[os.path.abspath(words[1].strip())] = None if words[0] == "missing" else words[0]
    return hashes


def views(args):
    """Return every view as (kind, file, source, sources), where source is the file it is copied from."""
    results = {"pdr_top": args.top_results, "pdr_egress": args.egress_results}
    database = {level: f"{results[level]}/{args.database}" for level in LEVELS}
    listed = []

    # Layout
    if args.stage == "final":
        for level in LEVELS:
            listed.append(("GDS", f"{level}.gds", f"{results[level]}/6_final.gds", []))

    # Abstracts and timing models
    # The partition's are the views that the top's sign-off read, and the top's are written here.
    listed.append(("LEF", "pdr_egress.lef", f"{args.views}/pdr_egress.lef", [database["pdr_egress"]]))
    listed.append(("LEF", "pdr_top.lef", None, [database["pdr_top"]]))
    for corner, (extraction, voltage, temperature) in CORNERS.items():
        listed.append(("Liberty", f"pdr_egress_{corner}.lib", f"{args.views}/pdr_egress_{corner}.lib",
                       [database["pdr_egress"]]))
        sources = [database["pdr_top"], f"{args.views}/pdr_egress_{corner}.lib"]
        if args.stage == "final":
            sources.append(f"{args.signoff}/pdr_top/parasitics/{extraction}.spef")
        listed.append(("Liberty", f"pdr_top_{corner}.lib", None, sources))

    # Netlists and parasitics, as sign-off wrote them from the judged layouts
    if args.stage == "final":
        for level in LEVELS:
            listed.append(("Verilog", f"{level}.v", f"{args.signoff}/{level}/layout/final.v", []))
            listed.append(("Verilog with supplies", f"{level}.pg.v", f"{args.signoff}/{level}/layout/final.pg.v", []))
            for corner, (extraction, voltage, temperature) in CORNERS.items():
                listed.append(("SPEF", f"{level}_{corner}.spef", f"{args.signoff}/{level}/parasitics/{extraction}.spef", []))

    # Constraints of each mode
    for level in LEVELS:
        for mode in MODES:
            listed.append(("SDC", f"{level}_{mode}.sdc", f"flow/constraints/{level}_{mode}.sdc", []))
    return listed


def collect(args):
    """Copy every view that is taken as it is, and its session log."""
    handoff = Path(args.handoff)
    (handoff / "logs").mkdir(parents=True, exist_ok=True)
    for kind, name, source, sources in views(args):
        if source is None:
            continue
        if not os.path.isfile(source):
            fail(f"{name}: its source {source} is missing")
            continue
        shutil.copyfile(source, handoff / name)
        print(f"copied {source} to {name}", flush=True)
    for corner in CORNERS:
        log = Path(args.views) / f"pdr_egress_{corner}.log"
        if log.is_file():
            shutil.copyfile(log, handoff / "logs" / log.name)
    source_hashes = Path(args.views) / "pdr_egress.source.sha256"
    if source_hashes.is_file():
        shutil.copyfile(source_hashes, handoff / "pdr_egress.source.sha256")


def check_liberty(path, corner, log):
    """Check that a timing model was written at its own corner alone and states its reference."""
    extraction, voltage, temperature = CORNERS[corner]
    text = Path(path).read_text(errors="replace")
    header = text[:4000]
    found = {}
    for name in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"{name}\s*:\s*(-?[0-9.]+)", header)
        found[name] = float(match.group(1)) if match else None
    if found["nom_voltage"] != voltage or found["nom_temperature"] != temperature:
        fail(f"{path.name}: nom_voltage {found['nom_voltage']} and nom_temperature {found['nom_temperature']}, "
             f"where the {corner} corner is {voltage} V and {temperature} C")
    if not re.search(r'comment\s*:\s*"[^"]*port budgets[^"]*"', header):
        fail(f"{path.name}: the library comment does not state the port budgets' reference")
    if not log.is_file():
        fail(f"{path.name}: its session log {log} is missing")
        return
    read = [line.split(None, 1)[1] for line in log.read_text(errors="replace").splitlines()
            if line.startswith("reading ") and line.strip().endswith(".lib")]
    others = [file for file in read if any(f"_{other}" in Path(file).name for other in CORNERS if other != corner)]
    if not read or others:
        fail(f"{path.name}: its session read {len(read)} Liberty files, {len(others)} of another corner"
             + (f" ({Path(others[0]).name})" if others else ""))


def check_gds(path, top, children):
    """Check that a GDS holds each macro's layout, not an empty cell, as many times as placed."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    cells = [cell for cell in layout.top_cells()]
    if len(cells) != 1 or cells[0].name != top:
        fail(f"{path.name}: top cells {', '.join(cell.name for cell in cells)}, not {top} alone")
        return
    counts = {}
    for instance in cells[0].each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    for child, placed in children.items():
        index = layout.cell_by_name(child) if layout.has_cell(child) else None
        if index is None:
            fail(f"{path.name}: no cell {child}")
            continue
        cell = layout.cell(index)
        own = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if cell.is_empty() or (own == 0 and cell.child_cells() == 0):
            fail(f"{path.name}: cell {child} is empty, so its layout was not merged")
        elif counts.get(child, 0) != placed:
            fail(f"{path.name}: {counts.get(child, 0)} instances of {child} in {top}, not {placed}")
        else:
            print(f"{path.name}: {placed} x {child}, {own} shapes of its own and {cell.child_cells()} child cells",
                  flush=True)


def check_netlists(plain, powered, top):
    """Check that one netlist has supply pins and the other has none."""
    supply = re.compile(r"\.(VDD|VSS)\s*\(")
    for path, wanted in ((plain, False), (powered, True)):
        text = Path(path).read_text(errors="replace")
        if not re.search(rf"^module {top}\b", text, re.MULTILINE):
            fail(f"{path.name}: no module {top}")
        if bool(supply.search(text)) != wanted:
            fail(f"{path.name}: {'no' if wanted else 'some'} cell supply pins connected")


def check_spef(path, top):
    with open(path, errors="replace") as file:
        header = file.read(2000)
    if not re.search(rf'\*DESIGN\s+"?{top}"?', header):
        fail(f"{path.name}: no *DESIGN {top} in its header")


def check_antennas(lef, database, tech_lef):
    environment = dict(os.environ, ODB=database, LEF=str(lef), TECH_LEF=tech_lef)
    run = subprocess.run(["openroad", "-python", "-no_init", "-exit", "scripts/check_lef_antennas.py"],
                         env=environment, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("FAIL", "pass", "lef_antennas"))]
    for line in lines:
        if not line.startswith("FAIL"):
            print(f"{lef.name}: {line}", flush=True)
    if run.returncode != 0 or not any(line.startswith("pass") for line in lines):
        fail(f"{lef.name}: the antenna areas do not match {database}"
             + "".join(f"\n  {line}" for line in lines if line.startswith("FAIL")))


def manifest(args, rows):
    """Return the manifest as reStructuredText."""
    run = Path(args.run).read_text().strip() if os.path.isfile(args.run) else args.run
    verdicts = []
    for level in LEVELS:
        log = Path(args.judged).parent / f"signoff_{level}.log"
        lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
        verdict = next((line.split()[1] for line in reversed(lines) if line.startswith("SIGNOFF ")), "no verdict")
        verdicts.append(f"``{level}`` {verdict}")
    lines = textwrap.wrap(f"The views below were built by ``make handoff`` from the databases that ``make signoff`` "
                          f"judged ({run}), with the verdicts {' and '.join(verdicts)}.", 96) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - View",
        "     - File",
        "     - Made by",
        "     - SHA-256",
    ]
    for kind, name, made, digest in rows:
        lines += [f"   * - {kind}", f"     - ``{name}``", f"     - {made}", f"     - ``{digest}``"]
    return "\n".join(lines) + "\n"


def check(args):
    handoff = Path(args.handoff)
    if not os.path.isfile(args.judged):
        fail(f"no record of judged files at {args.judged}: run make signoff first")
        return
    judged = read_hashes(args.judged)
    rows = []
    for kind, name, source, sources in views(args):
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{name} is missing")
            continue
        digest = sha256(path)
        print(f"{name}: {kind}, {path.stat().st_size} bytes", flush=True)

        # Trace the view to the judged files by content
        if source is not None:
            source = os.path.abspath(source)
            if judged.get(source) is None:
                fail(f"{name}: its source {source} is not among the judged files")
            elif digest != judged[source]:
                fail(f"{name} differs from {source} as it was judged")
        level = "pdr_top" if name.startswith("pdr_top") else "pdr_egress"
        sidecar = handoff / f"{level}.source.sha256"
        if sources:
            written = read_hashes(sidecar) if sidecar.is_file() else {}
            for needed in sources:
                needed = os.path.abspath(needed)
                if needed not in written:
                    fail(f"{name}: {sidecar.name} does not record {needed}")
                elif judged.get(needed) is None or written[needed] != judged[needed]:
                    fail(f"{name} was not written from {needed} as it was judged")

        # Check the view's contents
        if kind == "Liberty":
            corner = name.split("_")[-1].split(".")[0]
            check_liberty(path, corner, handoff / "logs" / f"{level}_{corner}.log")
        elif kind == "LEF":
            check_antennas(path, sources[0], args.tech_lef)
        elif kind == "GDS":
            children = {"pdr_egress": 4, SRAM_WIDE: 2} if level == "pdr_top" else {SRAM_WIDE: 2, SRAM_DESCRIPTOR: 1}
            check_gds(path, level, children)
        elif kind == "Verilog with supplies":
            check_netlists(handoff / f"{level}.v", path, level)
        elif kind == "SPEF":
            check_spef(path, level)
        if source is not None and not os.path.relpath(source).startswith(".."):
            source = os.path.relpath(source)
        made = f"copied from the judged ``{source}``" if source else "``make handoff``"
        rows.append((kind, name, made, digest))
    if args.stage != "final":
        print(f"left out at stage {args.stage}: GDS, Verilog and SPEF, which need the final layouts", flush=True)
    if not failures:
        (handoff / "manifest.rst").write_text(manifest(args, rows))
        print(f"wrote {handoff / 'manifest.rst'} with {len(rows)} views", flush=True)


def document(args):
    """Put the manifest into the integration notes."""
    text = Path(args.doc).read_text()
    start = text.find(MANIFEST_START)
    end = text.find(MANIFEST_END)
    if start < 0 or end < start:
        fail(f"{args.doc} has no {MANIFEST_START} and {MANIFEST_END} lines")
        return
    body = (Path(args.handoff) / "manifest.rst").read_text()
    text = text[:start] + MANIFEST_START + "\n\n" + body + "\n" + text[end:]
    Path(args.doc).write_text(text)
    print(f"wrote the manifest into {args.doc}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["collect", "check", "document", "gds", "netlists", "liberty"])
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--judged", default="build/summary/judged.sha256")
    parser.add_argument("--run", default="build/summary/run.txt")
    parser.add_argument("--egress-results", default="build/orfs/results/ihp-sg13g2/pdr_egress/base")
    parser.add_argument("--top-results", default="build/orfs/results/ihp-sg13g2/pdr_top/base")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--database", default="6_final.odb")
    parser.add_argument("--stage", default="final", choices=["final", "placed"])
    parser.add_argument("--tech-lef", default="")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    if args.action == "collect":
        collect(args)
    elif args.action == "check":
        check(args)
    elif args.action == "document":
        document(args)
    elif args.action == "gds":
        check_gds(Path(args.files[0]), "pdr_top", {"pdr_egress": 4, SRAM_WIDE: 2})
    elif args.action == "netlists":
        check_netlists(Path(args.files[0]), Path(args.files[1]), "pdr_top")
    elif args.action == "liberty":
        check_liberty(Path(args.files[0]), args.files[1], Path(args.files[2]))
    if failures:
        print(f"handoff: {len(failures)} failures")
        sys.exit(1)
    print(f"handoff: {args.action} passed")


if __name__ == "__main__":
    main()
