#!/usr/bin/env bash
# Flow part of CI: cell list, synthesis, floorplan, placement and their checks
set -euo pipefail
cd "$(dirname "$0")/.."

make cells
make check-cells-fails
make check-floorplan-fails
make check-spares-fails
make grade-synth
make grade-place
make grade-early
make grade-check-placed
