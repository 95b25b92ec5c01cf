#!/bin/bash
# ECO detailed route with every unchanged wire kept: eco/route.sh IN OUT STAGE_DIR NETS_FILE
set -u
in=$1
out=$2
stage=$3
nets=$4
openroad="${OPENROAD_COMMAND:?}"
attempts=${ECO_ROUTE_ATTEMPTS:-4}

# A kept wire that meets its pin in another gcell than any of the pin's access points stops the
# router (DRT-1231) once a worker's edge falls between them. Such a net loses its wire too, and
# the route starts again from the same database.
pins=$stage/route_pins.txt
: > "$pins"
for attempt in $(seq 1 "$attempts"); do
  ECO_IN=$in ECO_OUT=$stage/prepared.odb ECO_ROUTE_NETS=$nets ECO_ROUTE_PINS=$pins \
    $openroad eco/route_prepare.tcl > "$stage/route_prepare_$attempt.log" 2>&1 \
    || { tail -20 "$stage/route_prepare_$attempt.log"; exit 1; }
  grep '^ECO ' "$stage/route_prepare_$attempt.log"

  log=$stage/detail_route_$attempt.log
  ROUTE_IN=$stage/prepared.odb ROUTE_OUT=$out ROUTE_DRC=$stage/drc.rpt ROUTE_METRIC=eco_drc_markers \
    /usr/bin/time -v -o "$stage/time_$attempt.txt" $openroad flow/detail_route.tcl > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "ECO route: attempt $attempt routed, $(grep -c . "$pins") pins added by DRT-1231"
    echo "eco_route_attempts $attempt" >> "$stage/metrics.txt"
    exit 0
  fi

  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    tail -20 "$log"
    exit 1
  fi
  echo "ECO route: attempt $attempt stopped at $pin (DRT-1231)"
  echo "$pin" >> "$pins"
done
echo "ECO route: DRT-1231 after $attempts attempts"
exit 1
