#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_ARGS passes more options to every run, such as --record or --release.
read -r -a extra <<< "${SIGNOFF_ARGS:-}"
status=0

# LAYOUTS FROM A CLEAN BUILD
make final-pair views-pair gds-top final-top views-top clock-report-top || exit 1

# SIGN-OFF, PARTITION FIRST
# The top's levels check reads the partition's run.
signoff run signoff/ec_pair.toml "${extra[@]}" -j "$jobs" --out build/signoff/ec_pair || status=1
signoff run signoff/greengage_ec.toml "${extra[@]}" -j "$jobs" --out build/signoff/greengage_ec || status=1

# OWN CHECKS, THEN THEIR BAD CASES
for target in scan-shift-pair scan-shift-top four-state equiv-pair equiv-top flat-timing tm2-spacing utilization spares \
    trees reset-reach replay-rtl replay-top replay-bad view-check-top handoff-check timing-figures timing-figures-bad pictures \
    lef-compare clock-arrival trial-route-overflow macro-paths load-rates power-breakdown power-memtest unit-table-test unit-coef-min unit-coef-rails unit-write-skip unit-table-banks unit-write-skip-survivors unit-table-banks-survivors coef-survivors prove-coef-gating \
    prove-reset-survivors prove-refresh-digit prove-write-skip prove-table-banks prove-table-banks-checker prove-memtest-idle \
    scan-shift-bad four-state-bad equiv-bad flat-timing-bad tm2-spacing-bad utilization-bad spares-bad trees-bad \
    reset-reach-bad view-check-top-bad lef-compare-bad clock-arrival-bad trial-route-overflow-bad load-rates-bad load-rates-skip-bad power-breakdown-bad unit-table-test-bad unit-coef-min-bad unit-coef-rails-bad unit-write-skip-bad unit-table-banks-bad coef-survivors-bad prove-coef-gating-bad \
    prove-reset-survivors-bad prove-refresh-digit-bad prove-write-skip-bad prove-table-banks-bad prove-table-banks-checker-bad prove-memtest-idle-bad; do
  make "$target" || status=1
done

# CLOCK TREE STABILITY
# Three partitions are laid out and signed off side by side, four threads each.
make -j3 clock-stability THREADS=4 || status=1
make -j3 clock-stability-bad THREADS=4 || status=1
exit $status
