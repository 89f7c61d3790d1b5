#!/usr/bin/env bash
# Waits until the machine has had at least GB of available memory for MINUTES on end, or until process PID
# has ended, and says which and when. make signoff starts the fix's sign-off run with it, so that the run's
# busy first part meets only the long single-process tail of revision B's run, never its busy first part.
# Usage: wait_memory.sh GB MINUTES PID
set -euo pipefail
need_kb=$(( $1 * 1024 * 1024 ))
hold_s=$(( $2 * 60 ))
pid=$3
step=15
since=-1
while kill -0 "$pid" 2> /dev/null; do
  avail_kb=$(awk '$1 == "MemAvailable:" { print $2 }' /proc/meminfo)
  [[ -n $avail_kb ]] || { echo "wait_memory: no MemAvailable in /proc/meminfo" >&2; exit 1; }
  now=$(date +%s)
  if (( avail_kb >= need_kb )); then
    (( since >= 0 )) || since=$now
    if (( now - since >= hold_s )); then
      echo "$(date -u +%T) $(( avail_kb / 1048576 )) GB available for $2 min: starting"
      exit 0
    fi
  else
    since=-1
  fi
  (( now % 300 < step )) && echo "$(date -u +%T) $(( avail_kb / 1048576 )) GB available"
  sleep "$step"
done
echo "$(date -u +%T) process $pid has ended: starting"
