#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
command -v openroad >/dev/null
command -v yosys >/dev/null
command -v signoff >/dev/null

make place
make check-flow
make check-floorplan
make check-floorplan-fault
signoff run signoff/chafer_nbr.toml --early build/flow/results/sky130hd/chafer_nbr/base/3_place.odb --out build/signoff/ci_early
