#!/usr/bin/env bash
# Proof that the top never sends a partition two header words closer than GAP core cycles
# Usage: formal/headers.sh GAP. The run goes to build/formal/headers_GAP.
set -u -o pipefail
cd "$(dirname "$0")/.."

gap=${1:-8}
out=$PWD/build/formal/headers_$gap
mkdir -p "$out"

# Read the top's RTL as its design file lists it, with the checker in place of the partition
files=$(python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"] if f != "rtl/pdr_egress.sv"))') || exit 1
cat > "$out/headers.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv -formal $PWD/formal/header_check.sv
read_verilog -sv $PWD/formal/kit_models.sv $PWD/formal/sram_boxes.sv
read_slang --top pdr_top --single-unit --ignore-assertions -I$PWD/rtl $files
chparam -set GAP $gap pdr_egress
hierarchy -top pdr_top
cutpoint -blackbox
prep -top pdr_top
SBY

echo "headers $gap: started"
start=$SECONDS
(cd "$out" && timeout 1800 sby -f headers.sby > sby.log 2>&1)
status=$?
grep -E 'summary: (engine|  failed)|DONE' "$out/sby.log" | sed 's/^SBY *[0-9:]* *//'
if [ "$status" = 0 ] && grep -q 'DONE (PASS' "$out/sby.log"; then
  echo "headers $gap: proven, $((SECONDS - start)) s"
  exit 0
fi
echo "headers $gap: NOT PROVEN, $((SECONDS - start)) s (log in $out/sby.log)"
exit 1
