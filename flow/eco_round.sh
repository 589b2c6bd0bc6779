#!/bin/bash
# runs one eco round, given as a command. A pin that loses its access point (DRT-1231) once its net is ripped up
# frees that net in the next try, and after three tries every signal net is routed again
set -u -o pipefail
trace=$(mktemp)
# pins known from an earlier run can be given in ECO_FREE_PINS
pins="${ECO_FREE_PINS:-}"
for try in 1 2 3; do
  if ECO_FREE_PINS="$pins" "$@" 2>&1 | tee "$trace"; then
    rm -f "$trace"
    exit 0
  fi
  found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$trace" | tr '\n' ' ')
  if [ -z "$found" ]; then
    break
  fi
  # a pin whose net was already free in this try gains nothing from another
  fresh=""
  for pin in $found; do
    case " $pins " in *" $pin "*) ;; *) fresh="$fresh $pin" ;; esac
  done
  if [ -z "$fresh" ]; then
    echo "eco: try $try stopped on pins whose nets were already free:$found"
    break
  fi
  pins="$pins $found"
  echo "eco: try $try stopped on a pin without access point; its net is freed in the next try: $found"
done
rm -f "$trace"
echo "eco: the incremental route failed; every signal net is routed again"
ECO_REROUTE_ALL=1 "$@"
