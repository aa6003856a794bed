#!/usr/bin/env bash
# Recovery detailed routing, again with the nets whose pins lost their access point

set -u
recovery_dir=$1
shift
log=$recovery_dir/logs/${RECOVERY_ROUTE_LOG:-recovery_route}.log
no_access=$recovery_dir/recovery_no_access.txt
rm -f "$no_access"

# A start pin can lose its access point when the router rips up its net
# (DRT-1231). The next attempt routes that net again from the start.
for attempt in 1 2 3 4; do
  echo "recovery route: attempt $attempt"
  if "$@" -log "$log" flow/scripts/recovery_route.tcl > /dev/null; then
    grep '^recovery route:' "$log"
    exit 0
  fi
  pins=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}')
  if [ -z "$pins" ]; then
    tail -n 20 "$log"
    echo "recovery route: failed, see $log"
    exit 1
  fi
  echo "$pins" >> "$no_access"
  cp "$log" "$recovery_dir/logs/recovery_route_attempt$attempt.log"
done
echo "recovery route: still failing after 4 attempts, see $log"
exit 1
