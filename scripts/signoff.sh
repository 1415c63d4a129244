#!/usr/bin/env bash
# Both levels from the committed sources to GDS, then the sign-off command and
# the project's own checks; prints one line per step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
LOGS=$BUILD/signoff-steps
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status "$LOGS"/*.log

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name: $*"
  "$@" > "$LOGS/$name.log" 2>&1
  local code=$?
  echo "$code $((SECONDS - started))" > "$LOGS/$name.status"
  echo "== $name: exit $code after $((SECONDS - started)) s"
  return $code
}

# layout
# The tile's views are written in a make run of their own, once its final
# database exists, because make picks the views' source when it starts. The
# tile's sign-off then runs on 4 cores beside the top's layout, which it does
# not read. When a layout step fails, nothing after it runs, since each check
# would start the layout again through make. They then stand as NOT RUN.
# The command refuses a folder with files that it did not write, such as
# those of a run that was stopped, so each level starts from an empty one.
# Both levels write their figures to runs/signoff.csv (--record), which the
# record check reads; the file that a release run writes is committed.
rm -rf "$BUILD/signoff/nlc_tile" "$BUILD/signoff/nlc_top"
if step tile-final make tile-final BUILD=$BUILD THREADS=$THREADS \
  && step tile-views make tile-views BUILD=$BUILD; then
  step signoff-tile signoff run signoff/nlc_tile.toml -j 4 --record --out $BUILD/signoff/nlc_tile &
  tile_signoff=$!

  if step top-final make top-final BUILD=$BUILD THREADS=$THREADS; then
    # The top's check of its levels needs the tile's own run to have passed
    # on the same GDS, so the top waits for it. It takes 14 cores, since the
    # design-rule check runs one window a core.
    wait $tile_signoff
    step signoff-top signoff run signoff/nlc_top.toml -j 14 --record --out $BUILD/signoff/nlc_top &

    # own checks and the hand-off views
    step flat-timing make flat-timing BUILD=$BUILD
    step flat-slew make flat-slew BUILD=$BUILD
    step scan-shift make scan-shift BUILD=$BUILD
    step xcheck make xcheck BUILD=$BUILD
    step check-vt make check-vt BUILD=$BUILD
    step check-loads make check-loads BUILD=$BUILD
    step check-utilization make check-utilization BUILD=$BUILD
    step check-scan-paths make check-scan-paths BUILD=$BUILD
    step check-scan-paths-negative make check-scan-paths-negative BUILD=$BUILD
    step views make views BUILD=$BUILD
    step stage-slack make stage-slack BUILD=$BUILD
    step stage-slack-negative make stage-slack-negative BUILD=$BUILD
    step load-report make load-report BUILD=$BUILD
  fi
  wait
fi

passed=0
failed=0
for expected in tile-final tile-views signoff-tile top-final signoff-top flat-timing flat-slew scan-shift \
                xcheck check-vt check-loads check-utilization check-scan-paths check-scan-paths-negative \
                views stage-slack stage-slack-negative load-report; do
  status=$LOGS/$expected.status
  if [[ ! -f $status ]]; then
    failed=$((failed + 1))
    printf '%-24s NOT RUN\n' "$expected"
    continue
  fi
  read -r code seconds < "$status"
  if [[ $code == 0 ]]; then
    passed=$((passed + 1))
    printf '%-24s passed  %6d s\n' "$expected" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-24s FAILED  %6d s\n' "$expected" "$seconds"
    tail -5 "$LOGS/$expected.log" | sed 's/^/    /'
  fi
done
grep -h "^SIGNOFF " "$LOGS"/signoff-*.log 2>/dev/null
echo "signoff: $passed passed, $failed failed"
(( failed == 0 ))
