#!/usr/bin/env bash
# Sign-off of both levels and the project's checks
set -u -o pipefail
cd "$(dirname "$0")/.."

summary=${SUMMARY:?}
egress_results=${EGRESS_RESULTS:?}
top_results=${TOP_RESULTS:?}
views=${VIEWS:?}
jobs=${JOBS:-4}
make=${MAKE:-make}
out=${OUT:-$PWD/build/signoff}
egress_config=${EGRESS_CONFIG:-signoff/pdr_egress.toml}
top_config=${TOP_CONFIG:-signoff/pdr_top.toml}
checks_build=${CHECKS_BUILD:-$PWD/build/checks}
rm -rf "$summary"
mkdir -p "$summary"

# Keep a partial run out of the folders that the top and the hand-off read
only=()
if [ -n "${ONLY:-}" ]; then
  if [ "$(realpath -m "$out")" = "$(realpath -m "${FULL_OUT:-build/signoff}")" ]; then
    echo "make signoff: SIGNOFF_ONLY needs a SIGNOFF_OUT of its own"
    exit 1
  fi
  only=(--only "$ONLY")
fi

# Record the figures of a whole run
# A whole run renews runs/signoff.csv, which is committed with the run's record. A partial run
# or RECORD=0 leaves the file as it is.
record=()
if [ -z "${ONLY:-}" ] && [ "${RECORD:-1}" = 1 ]; then
  record=(--record)
fi

# Record the judged files
# Each is hashed before and after the runs, and the hand-off compares its views with these.
echo "${RUN:-make signoff} at commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ', with changes')" \
  > "$summary/run.txt"
judged() {
  local list=(
    "$egress_results/1_2_yosys.v" "$egress_results/6_final.odb" "$egress_results/6_final.gds"
    "$top_results/1_2_yosys.v" "$top_results/6_final.odb" "$top_results/6_final.gds"
    "$views/pdr_egress.lef" "$views/pdr_egress_slow.lib" "$views/pdr_egress_typ.lib" "$views/pdr_egress_fast.lib"
    flow/constraints/pdr_egress_func.sdc flow/constraints/pdr_egress_shift.sdc
    flow/constraints/pdr_top_func.sdc flow/constraints/pdr_top_shift.sdc
  )
  local file
  for file in "${list[@]}"; do
    if [ -f "$file" ]; then
      sha256sum "$file"
    else
      echo "missing  $file"
    fi
  done
}

# Run one step and keep its exit status
# $1 is the step's name, the rest its command.
step() {
  local name=$1
  shift
  echo "make signoff: $name"
  "$@" > "$summary/$name.log" 2>&1
  echo $? > "$summary/$name.status"
  grep -E '^(SIGNOFF |FAIL|[a-z_0-9]+: )' "$summary/$name.log" | tail -n 4
}

# Judge the partition while the top is built on its views, then the top
# The top's levels and drc items read the partition's report in build/signoff/pdr_egress.
step signoff_pdr_egress signoff run -j "$jobs" "$egress_config" "${only[@]}" "${record[@]}" --out "$out/pdr_egress" \
  -D egress_results="$egress_results" &
egress_run=$!
if [ -n "${TOP_BUILD:-}" ]; then
  step top_build "$make" --no-print-directory $TOP_BUILD
fi
echo "make signoff: hashing the databases to be judged"
judged > "$summary/judged_before.sha256"
if grep -q '^missing' "$summary/judged_before.sha256"; then
  grep '^missing' "$summary/judged_before.sha256"
fi
wait $egress_run
step signoff_pdr_top signoff run -j "$jobs" "$top_config" "${only[@]}" "${record[@]}" --out "$out/pdr_top" \
  -D egress_results="$egress_results" -D top_results="$top_results" -D egress_views="$views"

# Run the project's checks on sign-off's netlists and parasitics
# Without them the checks would fall back on estimates of the flow's databases, so they fail
# here instead of running.
checks=(egress-antennas scan-shift reset-outputs)
for mode in func shift; do
  for corner in slow fast; do
    checks+=("$checks_build/clock_tree_${mode}_${corner}.log" "$checks_build/flat_timing_${mode}_${corner}.log")
  done
done
checks+=(topmetal2-spacing utilization)
settings=(
  EGRESS_RESULTS="$egress_results" EGRESS_VIEWS_DIR="$views" EGRESS_VIEWS_NEEDED=
  CHECKS_EGRESS_DB="$egress_results/6_final.odb" CHECKS_TOP_DB="$top_results/6_final.odb"
  CHECKS_TOP_RESULTS="$top_results" CHECKS_SIGNOFF_EGRESS="$out/pdr_egress" CHECKS_SIGNOFF_TOP="$out/pdr_top"
)
netlists=("$out/pdr_egress/layout/final.v" "$out/pdr_top/layout/final.v")
for check in "${checks[@]}"; do
  name=$(basename "$check" .log)
  if [ "$check" != egress-antennas ] && ! ls "${netlists[@]}" > /dev/null 2>&1; then
    echo "FAIL: sign-off wrote no final netlist of both levels, so $name could not run" > "$summary/check_$name.log"
    echo 1 > "$summary/check_$name.status"
    continue
  fi
  rm -f "$check"
  step "check_$name" "$make" --no-print-directory "$check" "${settings[@]}"
done

# Compare the judged files with their state before the runs
echo "make signoff: hashing the judged databases again"
judged > "$summary/judged_after.sha256"
if cmp -s "$summary/judged_before.sha256" "$summary/judged_after.sha256"; then
  echo 0 > "$summary/judged.status"
else
  diff "$summary/judged_before.sha256" "$summary/judged_after.sha256" > "$summary/judged.log"
  echo 1 > "$summary/judged.status"
fi
grep -q '^missing' "$summary/judged_after.sha256" && echo 1 > "$summary/judged.status"

# Add the netlists and parasitics that sign-off wrote from the judged layouts
cp "$summary/judged_after.sha256" "$summary/judged.sha256"
for level in pdr_egress pdr_top; do
  for file in "$out/$level/layout/final.v" "$out/$level/layout/final.pg.v" \
    "$out/$level/parasitics/"{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef; do
    if [ -f "$file" ]; then
      sha256sum "$file"
    else
      echo "missing  $file"
    fi
  done
done >> "$summary/judged.sha256"

python3 scripts/signoff_summary.py "$summary" | tee "$summary/summary.txt"
