#!/usr/bin/env bash
# Sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
record="${1:-}"
status=0
mkdir -p build/signoff

# Tile sign-off beside the top's build, which takes the tile's views only.
# Its job count is bounded, since with sign-off's default the closing run's
# load reached 21 on 15 cores beside the top's placement.
tile_jobs="${SIGNOFF_TILE_JOBS:-4}"
echo "signoff: tile sign-off beside the top's build, log build/signoff/tsu_tile.log"
(
  tile=0
  signoff run signoff/tsu_tile.toml -j "$tile_jobs" --out build/signoff/tsu_tile $record || tile=1
  signoff run signoff/tsu_tile_shift_ir.toml -j "$tile_jobs" --only bench,power,ir --out build/signoff/tsu_tile_shift_ir || tile=1
  exit $tile
) > build/signoff/tsu_tile.log 2>&1 &
tile_job=$!
top=0
make --no-print-directory top-gds || top=1
tile=0
wait $tile_job || tile=1
grep -E '^SIGNOFF' build/signoff/tsu_tile.log || true
if [ $tile -ne 0 ]; then
  echo "signoff: the tile's sign-off failed, see build/signoff/tsu_tile.log"
  status=1
fi
if [ $top -ne 0 ]; then
  echo "signoff: the top's build failed"
  exit 1
fi

# Top sign-off, then its scan-shift IR drop beside the own checks
make --no-print-directory own-chain-summaries || status=1
signoff run signoff/tsu.toml --out build/signoff/tsu $record || status=1
echo "signoff: the top's scan-shift IR drop beside the own checks, log build/signoff/tsu_shift_ir.log"
signoff run signoff/tsu_shift_ir.toml --only bench,power,ir --out build/signoff/tsu_shift_ir \
  > build/signoff/tsu_shift_ir.log 2>&1 &
ir_job=$!
make --no-print-directory own-checks || status=1
wait $ir_job || status=1
grep -E '^SIGNOFF' build/signoff/tsu_shift_ir.log || true
exit $status
