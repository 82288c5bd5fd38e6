#!/usr/bin/env python3
# Clock gate enable activity in the bench's workload

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
PROJECT = SCRIPTS.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")

# The bench's sustained window: it takes cycles_per_pdu between the headers of workload PDUs
# 64 and 1216 (counted from 0), which leaves out the queues filling and draining.
FIRST_PDU = 64
LAST_PDU = 1216


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, **options):
    print("running " + " ".join(str(word) for word in command[:3]) + " ...", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    return result.returncode


def instances(netlist):
    # Yield (cell, instance, {pin: net}) for every cell of a flat netlist
    header = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    cell = None
    for line in open(netlist):
        if cell is None:
            found = header.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "reg", "assign"):
                cell, name, pins = found.group(1), found.group(2).lstrip("\\"), {}
            continue
        for found in pin.finditer(line):
            pins[found.group(1)] = found.group(2).strip().lstrip("\\")
        if line.strip().startswith(");"):
            yield cell, name, pins
            cell = None


def group_name(registers):
    # Name a gate's registers by what they share: their RTL names less bit and cell suffix
    bases = sorted({re.sub(r"(\[\d+\])+$", "", name.split("$")[0]) for name in registers})
    if len(bases) == 1:
        return bases[0]
    parts = [base.split(".") for base in bases]
    common = []
    for words in zip(*parts):
        if len(set(words)) != 1:
            break
        common.append(words[0])
    return (".".join(common) or "(top)") + f" ({len(bases)} names)"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def observer(gates, instance):
    # Count each gate's clock edges, its enable at those edges and its gated edges, over the
    # whole run and inside the window. The window flag changes by a nonblocking write, so every
    # edge of the header's own cycle sees the same flag.
    scope = ".".join(escaped(part) for part in instance.split("."))
    lines = [
        "// Clock gate observer, bound into the testbench; it drives nothing",
        "module clock_gate_census;",
        f"  localparam int GATES = {len(gates)};",
        f"  wire [GATES-1:0] clock;",
        f"  wire [GATES-1:0] enable;",
        f"  wire [GATES-1:0] gated;",
    ]
    for index, gate in enumerate(gates):
        path = f"{scope}.{escaped(gate['name'])}"
        lines.append(f"  assign clock[{index}] = {path}.CLK;")
        lines.append(f"  assign enable[{index}] = {path}.GATE;")
        lines.append(f"  assign gated[{index}] = {path}.GCLK;")
    lines += [
        "  longint run_clock [GATES];",
        "  longint run_enable [GATES];",
        "  longint run_gated [GATES];",
        "  longint window_clock [GATES];",
        "  longint window_enable [GATES];",
        "  longint window_gated [GATES];",
        "  bit window = 1'b0;",
        "  bit header_next = 1'b1;",
        "  longint headers = 0;",
        "  longint core_edges = 0;",
        "  longint window_from = -1;",
        "  longint window_to = -1;",
        "",
        "  initial begin",
        "    for (int g = 0; g < GATES; g++) begin",
        "      run_clock[g] = 0; run_enable[g] = 0; run_gated[g] = 0;",
        "      window_clock[g] = 0; window_enable[g] = 0; window_gated[g] = 0;",
        "    end",
        "  end",
        "",
        "  // Count the PDU headers accepted at the ingress",
        "  always @(posedge pdr_top_tb.clk_core) begin",
        "    core_edges++;",
        "    if (pdr_top_tb.ingress_valid && pdr_top_tb.ingress_ready) begin",
        "      if (header_next) begin",
        f"        if (headers == {FIRST_PDU}) begin window <= 1'b1; window_from = core_edges; end",
        f"        if (headers == {LAST_PDU}) begin window <= 1'b0; window_to = core_edges; end",
        "        headers++;",
        "      end",
        "      header_next = pdr_top_tb.ingress_last;",
        "    end",
        "  end",
        "",
        "  // Count each gate's edges",
        "  for (genvar g = 0; g < GATES; g++) begin : gate",
        "    always @(posedge clock[g]) begin",
        "      run_clock[g]++;",
        "      if (enable[g]) run_enable[g]++;",
        "      if (window) begin",
        "        window_clock[g]++;",
        "        if (enable[g]) window_enable[g]++;",
        "      end",
        "    end",
        "    always @(posedge gated[g]) begin",
        "      run_gated[g]++;",
        "      if (window) window_gated[g]++;",
        "    end",
        "  end",
        "",
        "  final begin",
        "    $display(\"CENSUS headers %0d core_edges %0d window %0d %0d\", headers, core_edges, window_from, window_to);",
        "    for (int g = 0; g < GATES; g++)",
        "      $display(\"CENSUS gate %0d %0d %0d %0d %0d %0d %0d\", g, run_clock[g], run_enable[g], run_gated[g],",
        "               window_clock[g], window_enable[g], window_gated[g]);",
        "  end",
        "endmodule",
        "",
        "bind pdr_top_tb clock_gate_census census ();",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Measure the clock gates' enable duty in the bench's workload run.")
    parser.add_argument("--design", type=Path, default=PROJECT / "designs" / "pdr_egress.json")
    parser.add_argument("--netlist", type=Path, required=True, help="the partition's synthesized netlist")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True, help="the table of gates, TSV")
    parser.add_argument("--seed", type=int, default=1, help="Verilator's seed for the random start")
    args = parser.parse_args()

    for path in (args.design, args.netlist):
        if not path.is_file():
            fail(f"{path} does not exist")
    design = json.loads(args.design.read_text())
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if "workload" in entry]
    if not runs:
        fail(f"no run named workload in {args.design}")
    plusargs = runs[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    instance = "pdr_top_tb." + bench["instance"]
    args.work.mkdir(parents=True, exist_ok=True)
    print(f"clock gate activity of {design['top']} ({instance}) from {args.netlist}", flush=True)
    print(f"bench run {' '.join(plusargs)}, window from PDU {FIRST_PDU} to PDU {LAST_PDU} at the ingress", flush=True)

    # Find the gates and the registers behind them
    cells = list(instances(args.netlist))
    gates = [{"name": name, "clock": pins.get("CLK"), "enable": pins.get("GATE"), "net": pins.get("GCLK")}
             for cell, name, pins in cells if cell in GATE_CELLS]
    if not gates:
        fail(f"no clock gate ({' or '.join(GATE_CELLS)}) in {args.netlist}")
    behind = {}
    for cell, name, pins in cells:
        for pin in ("CLK", "A_CLK"):
            if pin in pins and cell not in GATE_CELLS:
                behind.setdefault(pins[pin], []).append(name)
    for gate in gates:
        gate["registers"] = behind.get(gate["net"], [])
        if not gate["registers"]:
            fail(f"gate {gate['name']} clocks no register in the netlist")
    registers = sum(len(gate["registers"]) for gate in gates)
    print(f"{len(gates)} clock gates with {registers} registers behind them", flush=True)

    # Model the cells from Liberty and the gates from their own models
    liberty = PLATFORM / "lib"
    models = args.work / "cells.v"
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty / 'sg13g2_stdcell_typ_1p20V_25C.lib'}; "
            f"write_verilog -noattr {models}"], args.work / "cells.log") != 0:
        fail(f"yosys could not model the cells, see {args.work / 'cells.log'}")
    memories = [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    memories += [KIT / "sg13g2_sram" / "verilog" / f"{sram}.v" for sram in SRAMS]

    # Take the bench's files, and the design's files for every module the netlist lacks
    netlist_modules = set(re.findall(r"^\s*module\s+(\w+)", args.netlist.read_text(), re.M))
    sources = []
    for name in design["files"] + bench["files"]:
        path = PROJECT / name
        modules = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
        if modules & netlist_modules:
            continue
        if path not in sources:
            sources.append(path)
    includes = sorted({f"-I{path.parent}" for path in sources} | {f"-I{PROJECT / name}" for name in bench["inc"] + design["inc"]})
    probe = args.work / "clock_gate_census.sv"
    probe.write_text(observer(gates, instance))

    # Build the bench on the netlist
    build = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", bench["top"], "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
             "-CFLAGS", "-O1", "-Mdir", args.work / "obj"] + includes + [SCRIPTS / "clock_gate_models.v", models] \
        + memories + [args.netlist] + sources + [probe]
    # Keep the build while its command and every input are unchanged, since it takes about 20 minutes
    digest = hashlib.sha256(" ".join(map(str, build)).encode())
    for path in build:
        if isinstance(path, Path) and path.is_file():
            digest.update(path.read_bytes())
    stamp = args.work / "build.stamp"
    binary = args.work / "obj" / f"V{bench['top']}"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"the bench is built for these inputs already, in {binary}", flush=True)
    else:
        stamp.unlink(missing_ok=True)
        if run(build, args.work / "build.log") != 0:
            for line in open(args.work / "build.log").readlines()[-20:]:
                print("  " + line.rstrip())
            fail(f"verilator could not build the bench, see {args.work / 'build.log'}")
        stamp.write_text(digest.hexdigest())

    # Run the workload from a random start
    print("simulating", flush=True)
    simulation = subprocess.run([binary, "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed}"] + plusargs,
                                cwd=PROJECT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (args.work / "sim.log").write_text(simulation.stdout)
    lines = simulation.stdout.splitlines()
    for line in lines:
        if line.startswith(("FIGURE", "BENCH", "ERROR", "test ")) or re.match(r"^\[\d+\] workload", line):
            print("  " + line, flush=True)
    if simulation.returncode != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        fail(f"the workload run did not pass on the netlist, see {args.work / 'sim.log'}")

    # Read the counts
    summary = [re.match(r"^CENSUS headers (\d+) core_edges (\d+) window (-?\d+) (-?\d+)$", line) for line in lines
               if line.startswith("CENSUS headers")]
    counts = {int(words[2]): [int(word) for word in words[3:]] for words in
              (line.split() for line in lines if line.startswith("CENSUS gate"))}
    if len(summary) != 1 or not summary[0] or len(counts) != len(gates) or any(len(row) != 6 for row in counts.values()):
        fail(f"the observer reported {len(counts)} of {len(gates)} gates, see {args.work / 'sim.log'}")
    headers, core_edges, window_from, window_to = (int(word) for word in summary[0].groups())
    if window_from < 0 or window_to <= window_from:
        fail(f"the window did not close: {headers} PDU headers seen, {LAST_PDU + 1} needed")
    window_cycles = window_to - window_from
    print(f"window: core edges {window_from} to {window_to} of {core_edges}, {window_cycles} core cycles, "
          f"{window_cycles / (LAST_PDU - FIRST_PDU):.3f} per PDU; {headers} PDU headers in the run", flush=True)

    # Judge and write the table
    rows = []
    for index, gate in enumerate(gates):
        run_clock, run_enable, run_gated, window_clock, window_enable, window_gated = counts[index]
        if window_clock == 0 or run_clock == 0:
            fail(f"gate {gate['name']} saw no clock edge in the {'window' if run_clock else 'run'}")
        # The enable at the clock edge and the pulses through the gate must agree, as scan_en is held low.
        if window_enable != window_gated or run_enable != run_gated:
            fail(f"gate {gate['name']}: enable high at {window_enable} edges but {window_gated} pulses passed")
        rows.append([gate["name"], gate["clock"], str(len(gate["registers"])), group_name(gate["registers"]),
                     str(window_clock), str(window_enable), f"{window_enable / window_clock:.4f}",
                     f"{run_enable / run_clock:.4f}"])
    columns = ["gate", "clock", "registers", "register group", "window_edges", "enable_high", "window_duty", "run_duty"]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    with open(args.report, "w") as table:
        table.write("# clock gate enable duty, written by scripts/clock_gate_activity.py\n")
        table.write(f"# netlist {args.netlist}, bench run {' '.join(plusargs)}, {instance}, seed {args.seed}\n")
        table.write(f"# window: headers of PDUs {FIRST_PDU} to {LAST_PDU}, {window_cycles} core cycles\n")
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    width = max(len(row[3]) for row in rows)
    print(f"{'gate':<10} {'clock':<12} {'regs':>5}  {'register group':<{width}}  {'edges':>6} {'duty':>7} {'run':>7}")
    for row in sorted(rows, key=lambda row: (row[1], row[3])):
        print(f"{row[0]:<10} {row[1]:<12} {row[2]:>5}  {row[3]:<{width}}  {row[4]:>6} {row[6]:>7} {row[7]:>7}")

    # Sum up by clock, weighted by registers
    for clock in sorted({row[1] for row in rows}):
        members = [row for row in rows if row[1] == clock]
        weight = sum(int(row[2]) for row in members)
        duty = sum(int(row[2]) * float(row[6]) for row in members) / weight
        print(f"{clock}: {len(members)} gates, {weight} registers, register-weighted enable duty {duty:.4f}")
    print(f"clock_gate_activity: {len(gates)} gates measured, table in {args.report}")


if __name__ == "__main__":
    main()
