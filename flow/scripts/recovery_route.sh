#!/usr/bin/env bash
# Recovery detailed routing, in full if the incremental route fails

set -u
recovery_dir=$1
shift
log=$recovery_dir/logs/${RECOVERY_ROUTE_LOG:-recovery_route}.log
full_route=$recovery_dir/recovery_full_route
rm -f "$full_route"

# Route the changed nets first. The second attempt routes every signal net
# from its guides.
for attempt in 1 2; do
  echo "recovery route: attempt $attempt"
  status=0
  "$@" -log "$log" flow/scripts/recovery_route.tcl > /dev/null || status=$?
  if [ $status -eq 0 ]; then
    grep '^recovery route:' "$log"
    rm -f "$full_route"
    exit 0
  fi
  cp "$log" "$recovery_dir/logs/${RECOVERY_ROUTE_LOG:-recovery_route}_attempt$attempt.log"
  grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | sed 's/^/recovery route: /'
  echo "recovery route: attempt $attempt failed with exit status $status"
  touch "$full_route"
done
tail -n 20 "$log"
echo "recovery route: failed in full, see $log"
exit 1
