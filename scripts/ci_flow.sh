#!/usr/bin/env bash
# Flow through global placement, then the floorplan and constraint checks
set -euo pipefail
cd "$(dirname "$0")/.."

variant=${FLOW_VARIANT:?set by make ci-flow}
# The floorplan check reads the kit's libraries under FLOW_HOME, which the Makefile defaults but
# does not export (a CI shell without it stopped the check before its first line).
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=build/flow/results/asap7/nukus_uls/$variant
make place-gp FLOW_VARIANT="$variant"

orfs_var() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=build/flow FLOW_VARIANT="$variant" "print-$1" | sed 's/.*: //'
}
export MIN_ROUTING_LAYER=$(orfs_var MIN_ROUTING_LAYER)
export MAX_ROUTING_LAYER=$(orfs_var MAX_ROUTING_LAYER)
export ULS_CHECK_ODB=$results/3_3_place_gp.odb
export ULS_CHECK_STAGE=global
log=build/flow/ci_check_$variant.log

status=0
openroad -no_init -no_splash -exit -log "$log" scripts/check_floorplan.tcl < /dev/null > /dev/null || status=1
grep -E '^(PASS|FAIL) ' "$log" || true

# A constraint that matches nothing leaves a "not found" warning while the SDC is read.
if grep -E 'WARNING STA-[0-9]+.*not found' "$log"; then
  echo "FAIL unmatched constraints in constraints/nukus_uls_flow.sdc"
  status=1
fi
if ! grep -q '^FLOORPLAN CHECK' "$log"; then
  echo "FAIL the floorplan check did not finish"
  status=1
fi
exit $status
