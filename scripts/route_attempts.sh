#!/bin/bash
# Incremental detailed routes of a routed database in new sessions, until one ends clean.
#   route_attempts.sh START RESULT DRC LOG_PREFIX ATTEMPTS [MARKER_DB]
# flow/route_incremental.tcl routes the nets of START.odb without wires into RESULT.odb.
# It exits with status 3 after a pin without an access point (its net unrouted in
# START.odb), and with status 4 when markers are left (listed in DRC); the signal nets
# of those markers then lose their wires (flow/marker_reroute.tcl) and are routed again.
# With MARKER_DB, a full route's database with markers in DRC, that repair comes first.
start=$1
result=$2
drc=$3
prefix=$4
attempts=$5
markers=$6
openroad="openroad -no_init -no_splash -exit"
run=scripts/run_stage.sh

for attempt in $(seq "$attempts"); do
  if [ -n "$markers" ]; then
    MARKER_DB=$markers MARKER_DRC=$drc ROUTE_START=$start \
      $run "${prefix}_markers_$attempt.log" $openroad flow/marker_reroute.tcl || exit 1
  fi
  ROUTE_START=$start ROUTE_RESULT=$result ROUTE_DRC=$drc \
    $run "${prefix}_route_$attempt.log" $openroad flow/route_incremental.tcl
  status=$?
  case $status in
    0) exit 0 ;;
    3) markers= ;;
    4) markers=$result ;;
    *) exit $status ;;
  esac
done
echo "detailed route not clean after $attempts attempts, see $drc" >&2
exit 1
