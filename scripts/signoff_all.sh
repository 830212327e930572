#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${THREADS:-8}
status=0

# lane
make lane-abstract THREADS="$threads" || status=1
signoff run signoff/lw_lane.toml -j "$threads" || status=1

# chip
make top-gds top-pads THREADS="$threads" || status=1
signoff run signoff/ludwigite.toml -j "$threads" || status=1

# own checks
make latency latency-chip latency-chip-bad || status=1
make fourstate fourstate-bad || status=1
make scanshift scanshift-bad scanshift-chip scanshift-chip-bad || status=1
make flat-timing flat-timing-bad clock-skew clock-skew-bad || status=1
make check-floorplan THREADS="$threads" || status=1

exit $status
