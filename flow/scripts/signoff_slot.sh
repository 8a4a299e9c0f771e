#!/usr/bin/env bash
# Runs a command once it holds one of N slots, so that make signoff runs at most N sign-offs at a time.
#
#   signoff_slot.sh N MIN_FREE_GB LABEL command [args...]
#
# The slots are flock locks on build/.signoff_slot.1 to N. A free slot is taken only when the kernel reports
# at least MIN_FREE_GB of available memory (MemAvailable), so that a sign-off does not start into a machine
# that is already short. Run r27 shows why a bound is needed: each sign-off's main process held 6.4 to 7.8 GB,
# and its faults item compiled one copy of the bench per thread at 3.6 to 4.4 GB each; five sign-offs and two
# release runs side by side on 47 GB were ended by the kernel's out-of-memory killer.
#
# The lock is held by this script's own descriptor, which the command does not inherit, and is let go when
# the command ends. The script exits with the command's status; it prints when it waits and when it starts.
set -u
if [ $# -lt 4 ]; then
  echo "usage: $0 N MIN_FREE_GB LABEL command [args...]" >&2
  exit 2
fi
slots=$1; min_free_gb=$2; label=$3; shift 3
case "$slots$min_free_gb" in *[!0-9]*) echo "$0: N and MIN_FREE_GB must be whole numbers" >&2; exit 2 ;; esac
[ "$slots" -ge 1 ] || { echo "$0: N must be at least 1" >&2; exit 2; }
mkdir -p build

available_gb() {
  awk '/^MemAvailable:/ { printf "%d", $2 / 1048576; found = 1 } END { if (!found) exit 1 }' /proc/meminfo
}

waited=0
while :; do
  free_gb=$(available_gb) || { echo "$0: no MemAvailable in /proc/meminfo" >&2; exit 2; }
  if [ "$free_gb" -ge "$min_free_gb" ]; then
    for i in $(seq 1 "$slots"); do
      exec {fd}>"build/.signoff_slot.$i"
      if flock -n "$fd"; then
        echo "$(date +%T) $label: starts in slot $i of $slots, ${free_gb} GB available, after ${waited} s"
        "$@" {fd}>&-
        status=$?
        exec {fd}>&-
        echo "$(date +%T) $label: ended with status $status, slot $i let go"
        exit $status
      fi
      exec {fd}>&-
    done
  fi
  [ "$waited" -eq 0 ] && echo "$(date +%T) $label: waits for a slot (${free_gb} GB available)"
  sleep 15
  waited=$((waited + 15))
done
