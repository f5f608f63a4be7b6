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

# OWN CHECKS OF RELEASE 1.1
for target in scan-shift-pair scan-shift-top four-state equiv-pair equiv-top flat-timing tm2-spacing utilization spares \
    view-check-top timing-figures timing-figures-bad pictures; do
  make "$target" || status=1
done

# ECO TOP
# Built on release 1.1's routed top, which the steps above leave in place.
make eco-src synth-eco eco-final || exit 1
signoff run signoff/greengage_ec_eco.toml "${extra[@]}" -j "$jobs" --out build/signoff/greengage_ec_eco || status=1

# OWN CHECKS OF THE ECO
for target in spares-eco flat-timing-eco tm2-spacing-eco utilization-eco scan-shift-eco four-state-eco equiv-eco \
    floorplan-eco trees-eco eco-paths replay-rtl replay-top replay-bad replay-eco-rtl replay-eco-top \
    view-check-eco handoff-check timing-figures-eco timing-figures-eco-bad \
    spares-eco-bad flat-timing-eco-bad tm2-spacing-eco-bad utilization-eco-bad scan-shift-eco-bad four-state-eco-bad \
    equiv-eco-bad floorplan-eco-bad trees-eco-bad eco-paths-bad replay-eco-bad; do
  make "$target" || status=1
done
exit $status
