#!/usr/bin/env bash
# Induction proof of an invariant of the partition
# Usage: formal/induction.sh DEPTH CHECKER [CUT...], where DEPTH is the induction length in
# solver steps (two to a core cycle), CHECKER binds its assertions into the RTL and reaches any
# signal by its hierarchical name, and each CUT is a pattern of wire names in the flattened
# harness whose drivers become free inputs. The run goes to build/formal/NAME, after the
# checker's file name.
set -u -o pipefail
cd "$(dirname "$0")/.."

depth=$1
checker=$2
shift 2
name=$(basename "$checker" .sv)
out=$PWD/build/formal/$name
mkdir -p "$out"

# Read the partition's RTL as one flat module, so that the checker can name any signal
# The harness holds each reset pin low for 12 core cycles, as the specification requires, and
# spaces headers by 8 core cycles, as formal/headers.sh proves of the top. The quarter clock
# period that formal/invariants/clock_period.sv claims is proven in the same run.
files=$(python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("designs/pdr_egress.json"))["files"]))') || exit 1
cat > "$out/$name.sby" <<SBY
[options]
mode prove
multiclock on
depth $depth

[engines]
smtbmc yices

[script]
read_verilog -sv $PWD/formal/kit_models.sv
read_slang --top pdr_clock_gen --single-unit -I$PWD/rtl $PWD/rtl/pdr_clock_gen.sv $PWD/rtl/pdr_clock_mux.sv $PWD/rtl/pdr_clock_gate.sv $PWD/formal/invariants/clock_period.sv
read_slang --top pdr_egress --single-unit -I$PWD/rtl -I$PWD $PWD/formal/sram_boxes.sv $files $PWD/$checker
read_verilog -sv -formal $PWD/formal/egress_env.sv
chparam -set MIN_RESET 12 -set HEADER_GAP 8 egress_env
hierarchy -top egress_env
proc
flatten
SBY
for cut in "$@"; do
  echo "cutpoint w:u_egress.$cut" >> "$out/$name.sby"
done
cat >> "$out/$name.sby" <<SBY
prep -top egress_env

# Keep only the logic that the assertions read
delete -port egress_env/o:*
opt_clean
SBY

echo "induction $name: started"
start=$SECONDS
(cd "$out" && timeout 3600 sby -f "$name.sby" > sby.log 2>&1)
status=$?
grep -E 'summary: (engine|  failed)|DONE' "$out/sby.log" | sed 's/^SBY *[0-9:]* *//'
if [ "$status" = 0 ] && grep -q 'DONE (PASS' "$out/sby.log"; then
  echo "induction $name: proven, $((SECONDS - start)) s"
  exit 0
fi
[ "$status" = 124 ] && echo "induction $name: timed out after 3600 s"
echo "induction $name: NOT PROVEN, $((SECONDS - start)) s (log in $out/sby.log)"
exit 1
