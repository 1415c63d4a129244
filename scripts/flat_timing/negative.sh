#!/bin/bash
# Flat timing must fail on a tile whose hold buffers on one path are removed
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
tile_dir=$build/nlc_tile
if [ -n "${FLAT_DEVELOPMENT:-}" ]; then
  tile_dir=$FLAT_DEVELOPMENT/nlc_tile
fi
out=${FLAT_OUT:-$build/flat}/negative
broken=$out/nlc_tile
mkdir -p "$broken"

result() {
  echo "FLAT NEGATIVE $*"
  [ "$1" = PASS ]
  exit $?
}

# broken copy of the tile
BREAK_SOURCE=$tile_dir BREAK_DIR=$broken \
  sta -threads 2 -no_init -no_splash -exit scripts/flat_timing/break_tile.tcl > "$out/break.log" 2>&1 \
  || result FAIL "the broken tile could not be made, see $out/break.log"
grep '^Hold slack' "$out/break.log"
endpoint=$(awk '$1 == "endpoint" { print $2 }' "$broken/removed.txt")

# flat run on it, watching the broken path in every copy
FLAT_TILE_DIR=$broken FLAT_OUT=$out/run FLAT_ENDPOINT=$endpoint scripts/flat_timing/run.sh > "$out/run.txt" 2>&1
status=$?
verdict=$(tail -1 "$out/run.txt")
echo "$verdict"

# It must fail for the timing alone, not for the way the copy was read.
case $verdict in
  "FLAT FAIL: "*) ;;
  *) result FAIL "the run did not fail" ;;
esac
[ $status -eq 1 ] || result FAIL "the run failed with exit status $status"
for reading in "missing" "did not finish" "not fully annotated" "warnings while reading" "unconstrained" "check_setup"; do
  case $verdict in
    *"$reading"*) result FAIL "the run failed on '$reading'" ;;
  esac
done
if [ -z "${FLAT_DEVELOPMENT:-}" ]; then
  case $verdict in
    *"FF func hold slack"*) ;;
    *) result FAIL "no hold failure at FF in func mode" ;;
  esac
fi

# every copy of the broken path violates hold
watched=$(awk '$1 == "endpoint" && $4 < 0 { count++ } END { print count + 0 }' "$out/run/FF_func.result")
awk -v endpoint="$endpoint" '$1 == "endpoint" { printf "%s/%s hold slack %.1f ps\n", $2, endpoint, $4 }' "$out/run/FF_func.result"
[ "$watched" -eq 8 ] || result FAIL "hold is broken in $watched of 8 copies"
result PASS "hold fails at $endpoint in all eight copies"
