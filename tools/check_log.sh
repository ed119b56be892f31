#!/bin/bash
# Fails where a stage's log shows a constraint that matched nothing: an
# object that a query did not find, or a command left with an empty list.
set -euo pipefail
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "$log: missing or empty"
    status=1
    continue
  fi
  if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
    echo "$log: a constraint matches nothing"
    status=1
  fi
done
exit $status
