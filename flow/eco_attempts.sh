#!/bin/sh
# Runs an ECO step until its route finds an access point for every pin, at
# most five times (flow/eco_route.tcl). Usage: eco_attempts.sh LOG COMMAND...
log=$1
shift
nets=${log%.log}.reroute_nets
rm -f "$nets"
attempt=1
while :; do
  ECO_REROUTE_NETS=$nets "$@" > "$log" 2>&1 && exit 0
  grep -q 'listed for the next attempt' "$log" || exit 1
  [ "$attempt" -lt 5 ] || exit 1
  cp "$log" "${log%.log}.attempt$attempt.log"
  grep 'listed for the next attempt' "$log"
  attempt=$((attempt + 1))
done
