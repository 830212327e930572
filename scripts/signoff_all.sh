#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${THREADS:-8}
status=0

make lane-place lane-abstract THREADS="$threads" || status=1
signoff run signoff/lw_lane.toml -j "$threads" || status=1

make top-place THREADS="$threads" || status=1
signoff run signoff/ludwigite.toml -j "$threads" || status=1

make latency || status=1
make fourstate fourstate-bad || status=1
make scanshift scanshift-bad || status=1
make check-floorplan THREADS="$threads" || status=1

exit $status
