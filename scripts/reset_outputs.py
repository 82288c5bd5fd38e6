#!/usr/bin/env python3
# Four-state simulation of the control outputs after reset

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
CORE_PERIOD_NS = 7.142857
LONGEST_DELAY_NS = 2.0
RESET_CYCLES = 80
CHECKED_CYCLES = 64

# Control outputs of each level, and the partition instances at the top
LEVELS = {
    "pdr_top": {
        "outputs": ["ingress_ready", "egress_valid", "egress_last", "egress_abort", "s_axi_awready", "s_axi_wready",
                    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "half_phase", "quarter_phase"],
        "partitions": ["u_egress_0", "u_egress_1", "u_egress_2", "u_egress_3"],
    },
    "pdr_egress": {
        "outputs": ["bc_ready", "reg_ack", "egress_valid", "egress_last", "egress_abort"],
        "partitions": [],
    },
}


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, **options):
    print("running " + " ".join(str(word) for word in command[:3]) + " ...", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    return result.returncode


def ports_of(top, netlist):
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;")
    ports = []
    inside = False
    for line in open(netlist):
        if re.match(r"^\s*module\s+" + re.escape(top) + r"\b", line):
            inside = True
        elif inside:
            found = declaration.match(line)
            if found:
                direction, msb, lsb, name = found.groups()
                ports.append((direction, name, f" [{msb}:{lsb}]" if msb else ""))
            elif re.match(r"^\s*endmodule", line):
                break
    if not ports:
        fail(f"no module {top} with ports in {netlist}")
    return ports


def plain_names(netlists, work):
    # Icarus reads no escaped name in SDF, so every escaped name becomes a plain one.
    names = {}
    renamed = []
    # Sign-off names both levels' netlists final.v, so each copy is numbered.
    for index, netlist in enumerate(netlists):
        text = netlist.read_text()
        text = re.sub(r"\\(\S+)\s", lambda found: names.setdefault(found.group(1), f"escaped_{len(names)}") + " ", text)
        copy = work / f"netlist_{index}.v"
        copy.write_text(text)
        renamed.append(copy)
    return renamed, names


def icarus_delays(sdf, names):
    # Keep the cells' unconditional delays on scalar pins, which is what Icarus reads. The
    # SRAMs keep their models' own read delay.
    # Before the clock tree is built, one cell drives each clock net, more slowly than a clock
    # pulse lasts, and the simulator would swallow the pulses. Delays are capped below half the
    # core period, and the number capped is reported.
    capped = []

    def cap(found):
        values = [float(value) for value in found.groups()]
        if max(values) > LONGEST_DELAY_NS:
            capped.append(max(values))
        return "(" + ":".join(f"{min(value, LONGEST_DELAY_NS):.3f}" for value in values) + ")"

    kept = []
    skipping = 0
    for line in sdf.read_text().splitlines():
        stripped = line.strip()
        if skipping:
            skipping += stripped.count("(") - stripped.count(")")
            continue
        if stripped.startswith(("(INTERCONNECT", "(COND", "(TIMINGCHECK")):
            skipping = stripped.count("(") - stripped.count(")")
            continue
        if stripped.startswith(("(VOLTAGE", "(PROCESS", "(TEMPERATURE")) or (stripped.startswith("(IOPATH") and "[" in stripped):
            continue
        if stripped.startswith("(IOPATH"):
            line = re.sub(r"\(([\d.]+):([\d.]+):([\d.]+)\)", cap, line)
        found = re.match(r"(\s*\(INSTANCE )(.+)\)$", line)
        if found:
            parts = [re.sub(r"\\(.)", r"\1", part) for part in re.split(r"(?<!\\)/", found.group(2))]
            line = found.group(1) + "/".join(names.get(part, part) for part in parts) + ")"
        kept.append(line)

    # Drop the cells left without a delay
    cells = []
    cell = []
    depth = 0
    for line in kept:
        if depth == 1 and line.strip().startswith("(CELL"):
            cell = [line]
        elif cell:
            cell.append(line)
        else:
            cells.append(line)
        depth += line.count("(") - line.count(")")
        if cell and depth == 1:
            if any("(IOPATH" in entry for entry in cell):
                cells.extend(cell)
            cell = []
    sdf.write_text("\n".join(cells) + "\n")
    if capped:
        print(f"  {len(capped)} cell delays capped at {LONGEST_DELAY_NS} ns, the longest {max(capped):.3f} ns", flush=True)


def testbench(top, ports, annotations):
    level = LEVELS[top]
    names = [name for _, name, _ in ports]
    for output in level["outputs"]:
        if output not in names:
            fail(f"{top} has no output {output}")
    half = CORE_PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps", "module reset_tb;", "  reg clock = 0;", "  reg [1:0] phase = 0;"]

    # Drive every input low but the clocks and resets
    for direction, name, vector in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'}{vector} {name};")
    lines.append(f"  always #{half:.6f} clock = ~clock;")
    for direction, name, vector in ports:
        if direction != "input":
            continue
        if name == "clk_core":
            lines.append("  always @* clk_core = clock;")
        elif name == "clk_half":
            lines.append("  always @* clk_half = clock & phase[0];")
        elif name == "clk_quarter":
            lines.append("  always @* clk_quarter = clock & (phase == 2'd3);")
        elif name not in ("rst_core_n", "rst_half_n", "rst_quarter_n", "div_sync"):
            lines.append(f"  initial {name} = 0;")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {top} dut (\n    {connections}\n  );")

    # Count the core phase for the partition's divided clocks
    lines += ["  always @(negedge clock)", "    phase <= phase + 2'd1;"]

    # Annotate the cell delays
    lines.append("  initial begin")
    for sdf, scope in annotations:
        lines.append(f"    $sdf_annotate(\"{sdf}\", {scope});")
    lines.append("    $display(\"cell delays annotated\");")
    lines.append("  end")

    # Reset every domain with one divider sync pulse, release, and watch the outputs
    checks = "\n".join(
        f"      if ((^{name}) === 1'bx) begin\n"
        f"        if (unknown_{name} == 0)\n"
        f"          $display(\"FAIL: {name} is %b in cycle %0d after reset\", {name}, cycle);\n"
        f"        unknown_{name} = unknown_{name} + 1;\n"
        f"      end"
        for name in level["outputs"])
    counters = "\n".join(f"  integer unknown_{name} = 0;" for name in level["outputs"])
    total = " + ".join(f"unknown_{name}" for name in level["outputs"])
    lines += [
        counters,
        "  integer cycle;",
        "  initial begin",
        "    rst_core_n = 0;",
        "    rst_half_n = 0;",
        "    rst_quarter_n = 0;",
    ]
    if "div_sync" in names:
        lines += [
            "    div_sync = 0;",
            "    repeat (4) @(negedge clock);",
            "    div_sync = 1;",
            "    @(negedge clock);",
            "    div_sync = 0;",
            "    $display(\"div_sync pulse at %0t ps\", $time);",
        ]
    lines += [
        f"    repeat ({RESET_CYCLES}) @(negedge clock);",
        "    rst_core_n = 1;",
        "    rst_half_n = 1;",
        "    rst_quarter_n = 1;",
        "    $display(\"resets released at %0t ps\", $time);",
        f"    for (cycle = 1; cycle <= {CHECKED_CYCLES}; cycle = cycle + 1) begin",
        "      @(posedge clock);",
        checks,
        "    end",
        f"    if ({total} == 0)",
        f"      $display(\"reset_outputs: {len(level['outputs'])} control outputs known in the {CHECKED_CYCLES} core cycles after reset\");",
        "    else",
        "      $display(\"reset_outputs: unknown control outputs after reset\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path, help="the level's netlist")
    parser.add_argument("--partition", type=Path, help="the partition's netlist, at the top")
    parser.add_argument("--spef", type=Path, help="the level's parasitics at the typical corner")
    parser.add_argument("--partition-spef", type=Path, help="the partition's parasitics")
    args = parser.parse_args()

    netlists = [args.netlist] + ([args.partition] if args.partition else [])
    if args.top == "pdr_top" and not args.partition:
        fail("the top needs the partition's netlist")
    for path in netlists + [p for p in (args.spef, args.partition_spef) if p]:
        if not path.is_file():
            fail(f"{path} does not exist")
    args.work.mkdir(parents=True, exist_ok=True)
    print(f"four-state simulation of {args.top} from {' '.join(map(str, netlists))}", flush=True)

    # Write the cell delays at the typical corner
    # IHP's flop models in Icarus lose bits behind a clock tree while Q has no delay.
    sdf = (args.work / f"{args.top}.sdf").resolve()
    environment = dict(os.environ, LIBERTY=" ".join(
        [str(PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")]
        + [str(PLATFORM / "lib" / f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS]),
        NETLISTS=" ".join(str(n.resolve()) for n in netlists), TOP=args.top, SDF=str(sdf),
        SPEF=str(args.spef.resolve()) if args.spef else "",
        PARTITION_SPEF=str(args.partition_spef.resolve()) if args.partition_spef else "",
        PARTITIONS=" ".join(LEVELS[args.top]["partitions"]))
    if run(["sta", "-no_init", "-exit", SCRIPTS / "write_delays.tcl"], args.work / "sdf.log", env=environment) != 0 \
            or not sdf.is_file():
        for line in open(args.work / "sdf.log").readlines()[-10:]:
            print("  " + line.rstrip())
        fail(f"the delays could not be written, see {args.work / 'sdf.log'}")
    netlists, names = plain_names(netlists, args.work)
    icarus_delays(sdf, names)

    # Compile the netlists with the kit's cell and SRAM models
    bench = args.work / "reset_tb.v"
    bench.write_text(testbench(args.top, ports_of(args.top, netlists[0]), [(sdf, "reset_tb.dut")]))
    models = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [KIT / "sg13g2_sram" / "verilog" / f"{sram}.v" for sram in SRAMS]
    simulation = (args.work / "reset_tb.vvp").resolve()
    if run(["iverilog", "-g2012", "-gspecify", "-s", "reset_tb", "-o", simulation, bench] + models + netlists,
           args.work / "compile.log") != 0:
        for line in open(args.work / "compile.log"):
            if "error" in line.lower():
                print("  " + line.rstrip())
        fail(f"icarus could not compile the simulation, see {args.work / 'compile.log'}")

    # Simulate, printing the bench's lines as they come
    print("annotating delays and simulating", flush=True)
    lines = []
    warnings = 0
    errors = 0
    process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", simulation], cwd=args.work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        lines.append(line)
        if line.startswith("SDF"):
            warnings += 1
            errors += line.startswith("SDF ERROR")
        else:
            print(line, end="", flush=True)
    process.wait()
    output = "".join(lines)
    (args.work / "sim.log").write_text(output)
    if warnings:
        print(f"  {warnings} SDF messages, see {args.work / 'sim.log'}")
    if process.returncode != 0:
        fail("the simulation stopped with an error")
    if errors:
        fail(f"{errors} cell delays could not be annotated")
    if not re.search(r"^reset_outputs: \d+ control outputs known", output, re.M):
        sys.exit(1)


if __name__ == "__main__":
    main()
