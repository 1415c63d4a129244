#!/bin/bash
# Slew inside the tiles of the flat top, from the flat timing sessions
set -u
cd "$(dirname "$0")/../.."

# The top's own pins are the sign-off's to judge. The tiles' pins are not,
# since the tile's timing view has no transition limit on its inputs.
out=${FLAT_OUT:-${BUILD:-build}/flat}
failures=()
for corner in SS FF; do
  for mode in func shift; do
    result=$out/${corner}_$mode.result
    if [ ! -s "$result" ]; then
      failures+=("no result for $corner $mode in $out")
      continue
    fi
    count=$(awk '$1 == "slew_violations_tiles" { print $2 }' "$result")
    if [ -z "$count" ]; then
      failures+=("$corner $mode result has no slew count for the tiles")
    elif [ "$count" -ne 0 ]; then
      worst=$(awk '$1 == "slew_worst_tiles" { printf "worst %s %.1f ps", $2, $3 }' "$result")
      failures+=("$corner $mode $count pins in the tiles over the limit, $worst")
    fi
  done
done

if [ ${#failures[@]} -eq 0 ]; then
  echo "FLAT SLEW PASS"
  exit 0
fi
reasons=$(printf '%s; ' "${failures[@]}")
echo "FLAT SLEW FAIL: ${reasons%; }"
exit 1
