#!/usr/bin/env bash
# Unbounded proof of an invariant of the partition
# Usage: formal/invariant.sh CHECKER [CUT...], where CHECKER binds its assertions into the RTL
# and each CUT is a pattern of module names (one module per instance) whose outputs become free
# inputs. The run goes to build/formal/NAME, after the checker's file name.
set -u -o pipefail
cd "$(dirname "$0")/.."

checker=$1
shift
name=$(basename "$checker" .sv)
out=$PWD/build/formal/$name
mkdir -p "$out"

# Read the partition's RTL as its design file lists it, with the checker bound in
# The harness holds each reset pin low for 12 core cycles, as the specification requires, and
# spaces headers by 8 core cycles, as formal/headers.sh proves of the top.
files=$(python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("designs/pdr_egress.json"))["files"]))') || exit 1
cat > "$out/$name.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv $PWD/formal/kit_models.sv
read_slang --top pdr_clock_gen --single-unit -I$PWD/rtl $PWD/rtl/pdr_clock_gen.sv $PWD/rtl/pdr_clock_mux.sv $PWD/rtl/pdr_clock_gate.sv
read_slang --top pdr_egress --single-unit --best-effort-hierarchy -I$PWD/rtl $PWD/formal/sram_boxes.sv $files $PWD/$checker
read_verilog -sv -formal $PWD/formal/egress_env.sv
chparam -set MIN_RESET 12 -set HEADER_GAP 8 egress_env
hierarchy -top egress_env
SBY
for module in "$@"; do
  echo "blackbox $module" >> "$out/$name.sby"
done
cat >> "$out/$name.sby" <<SBY
cutpoint -blackbox
prep -flatten -top egress_env

# Keep only the logic that the assertions read
delete -port egress_env/o:*
opt_clean
SBY

echo "invariant $name: started"
start=$SECONDS
(cd "$out" && timeout 3600 sby -f "$name.sby" > sby.log 2>&1)
status=$?
grep -E 'summary: (engine|  failed)|DONE' "$out/sby.log" | sed 's/^SBY *[0-9:]* *//'
if [ "$status" = 0 ] && grep -q 'DONE (PASS' "$out/sby.log"; then
  echo "invariant $name: proven, $((SECONDS - start)) s"
  exit 0
fi
[ "$status" = 124 ] && echo "invariant $name: timed out after 3600 s"
echo "invariant $name: NOT PROVEN, $((SECONDS - start)) s (log in $out/sby.log)"
exit 1
