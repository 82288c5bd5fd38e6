#!/usr/bin/env bash
# Equivalence proof of one mutant of the partition
# Usage: formal/prove.sh SCRIPT, where SCRIPT applies the mutation and runs the proof. The log
# goes to build/formal/NAME/proof.log.
set -u -o pipefail
cd "$(dirname "$0")/.."

script=$1
name=$(basename "$script" .ys)
out=build/formal/$name
mkdir -p "$out"

# Read the partition's RTL as its design file lists it
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pdr_egress.json"))["files"]))') || exit 1
{
  echo "read_verilog -sv formal/kit_models.sv"
  echo "read_slang --top pdr_clock_gen --single-unit -Irtl rtl/pdr_clock_gen.sv rtl/pdr_clock_mux.sv rtl/pdr_clock_gate.sv"
  echo "read_slang --top pdr_egress --single-unit --ignore-assertions --best-effort-hierarchy -Irtl formal/sram_boxes.sv $files"
  echo "read_verilog -sv -formal formal/egress_env.sv"
  echo "script $script"
} > "$out/proof.ys"

echo "proof $name: started"
start=$SECONDS
timeout 2400 yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1
status=$?
[ "$status" = 124 ] && echo "proof $name: timed out after 2400 s"
grep -A3 'Executing EQUIV_STATUS' "$out/proof.log" | grep -E 'Found|proven|Unproven' | head -8
if [ "$status" = 0 ] && grep -q 'Equivalence successfully proven' "$out/proof.log"; then
  echo "proof $name: equivalent, $((SECONDS - start)) s"
  exit 0
fi
grep -m 3 'ERROR' "$out/proof.log"
echo "proof $name: NOT PROVEN, $((SECONDS - start)) s (log in $out/proof.log)"
exit 1
