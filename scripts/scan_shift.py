#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
HALF_PERIOD_NS = 10
CHECKED_BITS = 200

# Pins held during shift, and the ports that carry scan_clk
LEVELS = {
    "pdr_top": {
        "clocks": ["scan_clk"],
        "held": {"test_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_half_n": 1, "rst_quarter_n": 1},
    },
    "pdr_egress": {
        "clocks": ["clk_core", "clk_half", "clk_quarter"],
        "held": {"scan_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_half_n": 1, "rst_quarter_n": 1},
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


def ports_of(top, netlists):
    header = re.compile(r"^\s*module\s+" + re.escape(top) + r"\b")
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;")
    for netlist in netlists:
        ports = []
        inside = False
        for line in open(netlist):
            if header.match(line):
                inside = True
            elif inside:
                found = declaration.match(line)
                if found:
                    direction, msb, lsb, name = found.groups()
                    ports.append((direction, name, int(msb) if msb else None, int(lsb) if lsb else None))
                elif re.match(r"^\s*endmodule", line):
                    break
        if ports:
            return ports
    fail(f"no module {top} with ports in {' '.join(map(str, netlists))}")


def testbench(top, ports, chains):
    level = LEVELS[top]
    width = max(chain for chain, _, _ in chains) + 1
    cycles = max(length for _, length, _ in chains) + CHECKED_BITS
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  logic clock = 0;"]

    # Declare and hold every port
    for direction, name, msb, lsb in ports:
        vector = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  logic{vector} {name};")
    for direction, name, msb, lsb in ports:
        if direction != "input" or name == "scan_in":
            continue
        if name in level["clocks"]:
            lines.append(f"  assign {name} = clock;")
        else:
            lines.append(f"  assign {name} = '{level['held'].get(name, 0)};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _, _ in ports)
    lines.append(f"  {top} dut (\n    {connections}\n  );")

    # Shift a pseudo-random pattern into every chain and compare scan_out
    lengths = ", ".join(str(dict((c, l) for c, l, _ in chains)[c]) for c in range(width))
    parities = ", ".join(str(dict((c, p) for c, _, p in chains)[c]) for c in range(width))
    lines += [
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  int length [CHAINS] = '{{{lengths}}};",
        f"  bit parity [CHAINS] = '{{{parities}}};",
        "  bit history [CHAINS][CYCLES];",
        "  int errors [CHAINS];",
        "  int first [CHAINS];",
        "  int unsigned state [CHAINS];",
        "  int failed;",
        "  initial begin",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      state[c] = 32'h1234_5678 + 32'h9e37_79b9 * (c + 1);",
        "      errors[c] = 0;",
        "      first[c] = -1;",
        "    end",
        f"    $display(\"shifting %0d cycles through %0d chains\", CYCLES, CHAINS);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        state[c] = state[c] ^ (state[c] << 13);",
        "        state[c] = state[c] ^ (state[c] >> 17);",
        "        state[c] = state[c] ^ (state[c] << 5);",
        "        history[c][cycle] = state[c][0];",
        "        scan_in[c] = history[c][cycle];",
        "      end",
        f"      #{HALF_PERIOD_NS} clock = 1;",
        f"      #{HALF_PERIOD_NS} clock = 0;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (cycle + 1 >= length[c] && scan_out[c] !== (history[c][cycle + 1 - length[c]] ^ parity[c])) begin",
        "          if (errors[c] == 0)",
        "            first[c] = cycle + 1;",
        "          errors[c]++;",
        "        end",
        "      end",
        "      if ((cycle + 1) % 500 == 0)",
        "        $display(\"  %0d cycles\", cycle + 1);",
        "    end",
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (errors[c] != 0) begin",
        "        $display(\"FAIL: chain %0d: %0d of %0d bits wrong at scan_out, the first after %0d cycles\", c, errors[c], CYCLES - length[c] + 1, first[c]);",
        "        failed++;",
        "      end else begin",
        "        $display(\"chain %0d: the pattern arrives after %0d cycles\", c, length[c]);",
        "      end",
        "    end",
        "    if (failed != 0)",
        "      $display(\"scan_shift: %0d of %0d chains broken\", failed, CHAINS);",
        "    else",
        "      $display(\"scan_shift: all %0d chains shift\", CHAINS);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("netlists", nargs="+", type=Path)
    args = parser.parse_args()

    for netlist in args.netlists:
        if not netlist.is_file():
            fail(f"netlist {netlist} does not exist")
    args.work.mkdir(parents=True, exist_ok=True)
    print(f"scan shift of {args.top} from {' '.join(map(str, args.netlists))}", flush=True)

    # Trace the chains in the netlist
    lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    lefs += [PLATFORM / "lef" / f"{sram}.lef" for sram in SRAMS]
    table = args.work / "chains.txt"
    environment = dict(os.environ, LEFS=" ".join(map(str, lefs)), NETLISTS=" ".join(str(n.resolve()) for n in args.netlists),
                       TOP=args.top, CHAINS=str(table.resolve()))
    status = run(["openroad", "-no_init", "-exit", "-threads", "4", SCRIPTS / "scan_chains.tcl"], args.work / "chains.log", env=environment)
    for line in open(args.work / "chains.log"):
        if re.match(r"^(FAIL|chain |scan_chains|\d+ scan flops|\[ERROR)", line):
            print("  " + line.rstrip())
    if status != 0:
        fail("the chains could not be traced")
    chains = [tuple(int(word) for word in line.split()) for line in open(table) if line.strip()]

    # Model the cells from Liberty
    liberty = PLATFORM / "lib"
    models = args.work / "cells.v"
    macros = args.work / "macros.v"
    script = f"read_liberty -ignore_miss_func {liberty / 'sg13g2_stdcell_typ_1p20V_25C.lib'}; "
    script += "".join(f"read_liberty -lib {liberty / (sram + '_typ_1p20V_25C.lib')}; " for sram in SRAMS)
    script += f"write_verilog -noattr {models}; write_verilog -noattr -blackboxes {macros}"
    if run(["yosys", "-q", "-p", script], args.work / "cells.log") != 0:
        fail(f"yosys could not model the cells, see {args.work / 'cells.log'}")

    # Build the testbench
    bench = args.work / "scan_tb.sv"
    bench.write_text(testbench(args.top, ports_of(args.top, args.netlists), chains))
    build = ["verilator", "--binary", "-j", "4", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1", "-Mdir", args.work / "obj",
             bench, SCRIPTS / "clock_gate_models.v", models, macros] + args.netlists
    if run(build, args.work / "build.log") != 0:
        for line in open(args.work / "build.log").readlines()[-20:]:
            print("  " + line.rstrip())
        fail(f"verilator could not build the simulation, see {args.work / 'build.log'}")

    # Shift from a random start state
    print("simulating", flush=True)
    simulation = subprocess.run([args.work / "obj" / "Vscan_tb", "+verilator+rand+reset+2", "+verilator+seed+7"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (args.work / "sim.log").write_text(simulation.stdout)
    print(simulation.stdout, end="", flush=True)
    if simulation.returncode != 0:
        fail("the simulation stopped with an error")
    if not re.search(r"^scan_shift: all \d+ chains shift$", simulation.stdout, re.M):
        sys.exit(1)


if __name__ == "__main__":
    main()
