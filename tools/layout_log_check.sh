#!/bin/bash
# Constraint messages in synthesis and layout logs

# Fail where a constraint named nothing, did nothing or could not be run when a tool read
# it: the timer's warnings STA-0340 to STA-0369 (object not found) and STA-0470 to
# STA-0479 (an exception left empty) in laypnr, and SDC-002 in gatesyn.
found=$(grep -h -E "\[WARNING STA-03[4-6][0-9]\].* not found|\[WARNING STA-047[0-9]\]|Warning: \[SDC-002\]" "$@" | sort -u)
if [ -n "$found" ]; then
  echo "log check: constraints that match nothing:"
  echo "$found"
  exit 1
fi
echo "log check: every constraint matched, in $# logs"
