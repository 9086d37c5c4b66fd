#!/usr/bin/env bash
# Flow part of CI: cell list, synthesis, floorplan, placement and their checks
set -euo pipefail
cd "$(dirname "$0")/.."

make cells
make check-cells-fails
make check-spares-fails
make correction-synth
make correction-place
make correction-early
