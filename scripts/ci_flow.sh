#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

variant=${1:-base}
cores=${NUM_CORES:-8}
config=signoff/dpd.toml
plan=build/dpd
if [[ $variant != base ]]; then
  config=signoff/dpd_$variant.toml
  plan=build/dpd/$variant
fi
work=build/dpd
results=$work/results/asap7/dpd/$variant
logs=$work/logs/asap7/dpd/$variant
reports=$work/reports/asap7/dpd/$variant

fail() {
  echo "ci_flow $variant: $*" >&2
  exit 1
}

# flow through placement
make place FLOW_VARIANT="$variant" NUM_CORES="$cores"

# step logs
for step in 1_1_yosys_canonicalize 1_2_yosys 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
    2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp; do
  [[ -s $logs/$step.log ]] || fail "$logs/$step.log is missing"
  if grep -H '^\[ERROR' "$logs/$step.log"; then
    fail "$step logged an error"
  fi
done
[[ -s $reports/synth_stat.txt ]] || fail "$reports/synth_stat.txt is missing"

# checks of the placed design
rm -f "$reports/3_place_check_setup.rpt"
make place-check FLOW_VARIANT="$variant" NUM_CORES="$cores" || fail "the placed design failed its checks, see $logs/3_place_check.log"
[[ -s $reports/3_place_check_setup.rpt ]] || fail "$reports/3_place_check_setup.rpt was not written"

# floorplan and scan targets
openroad -exit -no_init -python scripts/check_floorplan.py "$results/3_place.odb" \
    --plan "$plan/floorplan.json" --slices "$plan/slices.json" \
  || fail "the placed design misses a floorplan or scan target"

# constraints and taps against the specification's limits
signoff run "$config" --early "$results/3_place.odb" --out "build/signoff_early/$variant" -j "$cores"
