#!/bin/bash
# Calls one attempt of the ECO's detailed route after another, each in a
# session of its own, while an attempt exits with code 3 (another attempt
# wanted); any other code ends the loop with it. eco_route.tcl sets the number
# of attempts; the cap here only stops a loop that would not end.
set -u
for attempt in $(seq 1 12); do
  FLOW_ECO_ATTEMPT=$attempt "$@"
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
done
echo "eco_route.sh: 12 attempts without an end" >&2
exit 1
