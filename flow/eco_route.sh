#!/bin/sh
# Detailed route of the ECO (flow/eco.tcl, ECO_STEP=route), run again while
# the router stops on a pin without an access point (DRT-1231).
# A new cell can take the access points of a pin beside it. The router then
# stops on that pin's net, which the ECO did not touch; the next try destroys
# that net's wires as well (7_eco_noaccess.txt) and routes again from the
# ECO's global route. Any other failure, or a fourth stop, ends the stage.
# Usage: eco_route.sh OPENROAD_COMMAND...
set -u
flow_dir=$FLOW_DIR
log_dir=$LOG_DIR
rm -f "$flow_dir/7_eco_noaccess.txt" "$flow_dir/7_2_eco_route.odb"
try=1
while [ $try -le 4 ]; do
  log="$log_dir/7_2_eco_route_$try.log"
  echo "7_2_eco_route: try $try"
  if env ECO_STEP=route "$@" flow/eco.tcl > "$log" 2>&1; then
    exit 0
  fi
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    tail -n 40 "$log"
    echo "7_2_eco_route failed, see $log"
    exit 1
  fi
  echo "$pins" | tee -a "$flow_dir/7_eco_noaccess.txt"
  try=$((try + 1))
done
echo "7_2_eco_route: the router still stops on pins without access after 4 tries, see $log_dir"
exit 1
