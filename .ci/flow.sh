#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
command -v openroad >/dev/null
command -v yosys >/dev/null
command -v signoff >/dev/null

# flow through global placement
make gplace

# checks on the globally placed database
make check-flow CHECK_STAGE=3_3_place_gp
make check-floorplan CHECK_STAGE=3_3_place_gp
make check-floorplan-fault CHECK_STAGE=3_3_place_gp
signoff run signoff/chafer_nbr.toml --early build/flow/results/sky130hd/chafer_nbr/base/3_3_place_gp.odb --out build/signoff/ci_early
