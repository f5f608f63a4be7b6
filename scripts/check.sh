#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CHECK_JOBS:-8}
function_checks=${CHECK_FUNCTION:-lock,design,bench,coverage,mutants}
logs=build/check
mkdir -p "$logs"
passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one step, its log under build/check
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

LEFS=(--lef "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
      --lef "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
      --lef "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_64x32_c2.lef")

# BACKGROUND STEPS
# The function checks and the proofs need only the sources, so they run beside
# the layouts. Their verdicts are reported once the main line is done.
background_jobs=${CHECK_BACKGROUND_JOBS:-6}
rm -f "$logs"/*.result

# run_step NAME COMMAND...: as step, with the verdict left in build/check/NAME.result
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=FAIL
  if "$@" > "$logs/$name.log" 2>&1; then
    verdict=pass
  fi
  echo "$verdict $((SECONDS - start)) $*" > "$logs/$name.result"
}

# collect NAME...: counts and reports background steps in the order given
collect() {
  local name verdict seconds command
  for name in "$@"; do
    verdict=FAIL
    seconds=0
    command="(no verdict)"
    if [[ -f $logs/$name.result ]]; then
      read -r verdict seconds command < "$logs/$name.result"
    fi
    echo "== $name: $command"
    if [[ $verdict == pass ]]; then
      passed=$((passed + 1))
      echo "   pass ($seconds s, in the background)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "   FAIL ($seconds s, in the background), last lines of $logs/$name.log:"
      tail -25 "$logs/$name.log" 2>/dev/null | sed 's/^/   | /'
    fi
  done
}

function_steps=(function-greengage_ec function-ec_pair)
function_group() {
  run_step function-greengage_ec signoff run signoff/greengage_ec.toml --only "$function_checks" -j "$background_jobs" \
    --out build/signoff/check-greengage_ec
  run_step function-ec_pair signoff run signoff/ec_pair.toml --only "$function_checks" -j "$background_jobs" \
    --out build/signoff/check-ec_pair
}

# The coefficient proof, its bad case and the survivor cases run side by side.
proof_steps=(refresh-digit refresh-digit-rejects-bad-case reset-survivors reset-survivors-rejects-bad-cases
  write-skip write-skip-rejects-bad-cases table-banks table-banks-rejects-bad-cases
  table-banks-checker table-banks-checker-rejects-bad-cases memtest-idle memtest-idle-rejects-bad-cases
  coef-gating-proof-bad-case-and-survivors)
proof_group() {
  run_step refresh-digit make -j3 prove-refresh-digit
  run_step refresh-digit-rejects-bad-case make -j3 prove-refresh-digit-bad
  run_step reset-survivors make -j3 prove-reset-survivors
  run_step reset-survivors-rejects-bad-cases make -j3 prove-reset-survivors-bad
  run_step write-skip make -j3 prove-write-skip
  run_step write-skip-rejects-bad-cases make -j3 prove-write-skip-bad
  run_step table-banks make -j3 prove-table-banks
  run_step table-banks-rejects-bad-cases make -j3 prove-table-banks-bad
  run_step table-banks-checker make prove-table-banks-checker
  run_step table-banks-checker-rejects-bad-cases make prove-table-banks-checker-bad
  run_step memtest-idle make prove-memtest-idle
  run_step memtest-idle-rejects-bad-cases make prove-memtest-idle-bad
  run_step coef-gating-proof-bad-case-and-survivors make -j3 prove-coef-gating prove-coef-gating-bad coef-survivors
}

# The memory test's unit test and its bad cases.
unit_steps=(unit-table-test unit-table-test-rejects-bad-cases)
unit_group() {
  run_step unit-table-test make unit-table-test
  run_step unit-table-test-rejects-bad-cases make unit-table-test-bad
}

function_group &
function_pid=$!
proof_group &
proof_pid=$!
unit_group &
unit_pid=$!

# FLOW AT FULL SIZE, THROUGH DETAILED ROUTING
step flow-ec_pair make final-pair views-pair
step flow-greengage_ec make final-top views-top gds-top

# EARLY SIGN-OFF ON THE PLACED LAYOUTS
step early-ec_pair signoff run signoff/ec_pair.toml --early build/ec_pair/2_place.def -j "$jobs" --out build/signoff/early-ec_pair
step early-greengage_ec signoff run signoff/greengage_ec.toml --early build/greengage_ec/2_place.def -j "$jobs" --out build/signoff/early-greengage_ec

# ROUTED LAYOUTS
# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies, unrouted nets, router markers and negative slack.
layout_checks=sdc,constrained,exceptions,slack,placement,macros,grid,routing,antenna
step layout-ec_pair signoff run signoff/ec_pair.toml --only "$layout_checks" -j "$jobs" --out build/signoff/layout-ec_pair
step layout-greengage_ec signoff run signoff/greengage_ec.toml --only "$layout_checks" -j "$jobs" --out build/signoff/layout-greengage_ec

# SCAN SHIFT, FOUR-STATE SIMULATION AND REPLAY AFTER rst_sym_n
step scan-shift-ec_pair make scan-shift-pair
step scan-shift-greengage_ec make scan-shift-top
step scan-shift-rejects-bad-case make scan-shift-bad
step bench-report make bench-report BENCH_REPORT_DOC=build/bench_report/stop_restart_reset_bench.rst
step bench-report-rejects-bad-case make bench-report-bad
step reset-reach make reset-reach
step reset-reach-rejects-bad-cases make reset-reach-bad
step scan-clock-rtl make scan-clock-rtl
step scan-clock-rejects-bad-case make scan-clock-bad
step unit-coef-min make unit-coef-min
step unit-coef-min-rejects-bad-case make unit-coef-min-bad
step unit-coef-rails make unit-coef-rails
step unit-coef-rails-rejects-bad-cases make unit-coef-rails-bad
step unit-write-skip make unit-write-skip
step unit-write-skip-rejects-bad-cases make unit-write-skip-bad
step unit-write-skip-survivors make unit-write-skip-survivors
step unit-table-banks make unit-table-banks
step unit-table-banks-rejects-bad-cases make unit-table-banks-bad
step unit-table-banks-survivors make unit-table-banks-survivors
step four-state make four-state
step four-state-rejects-bad-case make four-state-bad
step replay-rtl make replay-rtl
step replay-greengage_ec make replay-top
step replay-rejects-bad-case make replay-bad

# EQUIVALENCE OF THE ROUTED NETLISTS WITH THE RTL
step equiv-ec_pair make equiv-pair
step equiv-greengage_ec make equiv-top
step equiv-rejects-bad-case make equiv-bad

# FLAT TIMING, TOPMETAL2 SPACING, UTILIZATION, SPARES
step flat-timing make flat-timing
step flat-timing-rejects-bad-case make flat-timing-bad
step tm2-spacing make tm2-spacing
step tm2-spacing-rejects-bad-case make tm2-spacing-bad
step utilization make utilization
step utilization-rejects-bad-case make utilization-bad
step spares make spares
step spares-rejects-bad-case make spares-bad

# RESET TREES AND CLOCK INSERTION
step clock-report-greengage_ec make clock-report-top
step trees make trees
step trees-rejects-bad-case make trees-bad
step lef-compare make lef-compare
step lef-compare-rejects-bad-case make lef-compare-bad
step clock-arrival make clock-arrival
step clock-arrival-rejects-bad-case make clock-arrival-bad
step load-rates make load-rates
step load-rates-rejects-bad-case make load-rates-bad
step load-rates-rejects-early-skip make load-rates-skip-bad

# FLOORPLAN AND SCAN TARGETS
step handoff-rejects-bad-case make handoff-bad
step handoff-check make handoff-check
step handoff-check-rejects-bad-case make handoff-check-bad
step view-check-top make view-check-top VIEW_TABLE_DOC=
step view-check-rejects-bad-case make view-check-top-bad
step view-path-reading make view-path-reading VIEW_READING_DOC=
step pin-table make pin-table PIN_TABLE_DOC=
step pin-table-rejects-bad-case make pin-table-bad

step floorplan-ec_pair python3 scripts/check_floorplan.py --level ec_pair --def build/ec_pair/2_place.def "${LEFS[@]}" \
  --settings flow/pair/place.tcl
step floorplan-greengage_ec python3 scripts/check_floorplan.py --level greengage_ec --def build/greengage_ec/2_place.def "${LEFS[@]}" \
  --lef build/ec_pair/views/ec_pair.lef --pair-def build/ec_pair/2_place.def --settings flow/top/place.tcl
# The bad case holds the banks, rows, pins, keep-outs and channel ties alone.
# It must fail on the north-west stack and the north corridor, and on nothing else.
step floorplan-rejects-bad-case python3 scripts/check_floorplan.py --level ec_pair \
  --def tests/cases/floorplan_bad_pair.def "${LEFS[@]}" --floorplan-only --expect-fail 'next_high' 'north corridor'
step trial-route-overflow make trial-route-overflow
step trial-route-overflow-rejects-bad-case make trial-route-overflow-bad

# BACKGROUND VERDICTS
wait "$function_pid" "$proof_pid" "$unit_pid"
collect "${function_steps[@]}" "${proof_steps[@]}" "${unit_steps[@]}"

echo
if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
