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
    for netlist in netlists:
        text = netlist.read_text()
        text = re.sub(r"\\(\S+)\s", lambda found: names.setdefault(found.group(1), f"escaped_{len(names)}") + " ", text)
        copy = work / netlist.name
        copy.write_text(text)
        renamed.append(copy)
    return renamed


def icarus_delays(sdf):
    # Keep the cells' unconditional delays, which are what Icarus reads.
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
        kept.append(line)
    sdf.write_text("\n".join(kept) + "\n")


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
    netlists = plain_names(netlists, args.work)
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
    icarus_delays(sdf)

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

    # Simulate
    print("simulating", flush=True)
    result = subprocess.run(["vvp", "-n", simulation], cwd=args.work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (args.work / "sim.log").write_text(result.stdout)
    for line in result.stdout.splitlines():
        if "SDF WARNING" not in line and "sdf_annotate" not in line.lower():
            print(line)
    annotated = re.findall(r"SDF WARNING.*", result.stdout)
    if annotated:
        print(f"  {len(annotated)} SDF warnings, see {args.work / 'sim.log'}")
    if result.returncode != 0:
        fail("the simulation stopped with an error")
    if not re.search(r"^reset_outputs: \d+ control outputs known", result.stdout, re.M):
        sys.exit(1)


if __name__ == "__main__":
    main()
