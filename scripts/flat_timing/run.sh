#!/bin/bash
# Flat timing of nlc_top at SS and FF in both modes, with the verdict
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
out=${FLAT_OUT:-$build/flat}
top_dir=$build/nlc_top
tile_dir=$build/nlc_tile

# FLAT_DEVELOPMENT names a folder with stand-in nlc_top and nlc_tile inputs
# (a placed top with estimated parasitics, an earlier tile). Such a run can
# never pass.
development=${FLAT_DEVELOPMENT:-}
if [ -n "$development" ]; then
  top_dir=$development/nlc_top
  tile_dir=$development/nlc_tile
fi
tile_dir=${FLAT_TILE_DIR:-$tile_dir}

failures=()
fail() { failures+=("$*"); }

verdict() {
  if [ -n "$development" ]; then
    fail "development inputs from $development"
  fi
  if [ ${#failures[@]} -eq 0 ]; then
    echo "FLAT PASS"
    exit 0
  fi
  local reasons
  reasons=$(printf '%s, ' "${failures[@]}")
  echo "FLAT FAIL: ${reasons%, }"
  exit 1
}

# inputs
platform=${FLOW_HOME:+$FLOW_HOME/platforms/asap7}
[ -n "$platform" ] || fail "FLOW_HOME is not set"
for file in $top_dir/6_final.v $top_dir/6_final.spef $tile_dir/6_final.v $tile_dir/6_final.spef \
  constraints/nlc_top_func.sdc constraints/nlc_top_shift.sdc \
  $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib; do
  [ -s "$file" ] || fail "missing $file"
done
[ ${#failures[@]} -eq 0 ] || verdict
mkdir -p "$out"
echo "top $top_dir, tile $tile_dir, reports in $out"

# Two sessions run at a time with two threads each, so the run stays within
# four threads. The two modes of a corner go together.
session() {
  local corner=$1 mode=$2
  rm -f "$out/${corner}_$mode.result"
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_TOP_DIR=$top_dir FLAT_TILE_DIR=$tile_dir FLAT_OUT=$out \
    /usr/bin/time -f "%e s elapsed, %M kB peak" \
    sta -threads 2 -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/${corner}_$mode.log" 2>&1
}
for corner in SS FF; do
  session $corner func &
  session $corner shift &
  wait
done

# results
value() { awk -v key="$2" '$1 == key { print $2 }' "$1"; }
negative() { awk -v x="$1" 'BEGIN { exit !(x < 0) }'; }

printf '\n%-6s %-6s %10s %12s %10s %12s %14s %12s  %s\n' corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS" unconstrained unannotated "run time, peak memory"
for corner in SS FF; do
  for mode in func shift; do
    name=${corner}_$mode
    result=$out/$name.result
    usage=$(grep -E '^[0-9.]+ s elapsed' "$out/$name.log" | tail -1)
    if [ ! -s "$result" ]; then
      printf '%-6s %-6s %s\n' $corner $mode "no result, see $out/$name.log"
      fail "$corner $mode session did not finish"
      continue
    fi
    setup=$(value "$result" setup_slack)
    setup_tns=$(value "$result" setup_tns)
    hold=$(value "$result" hold_slack)
    hold_tns=$(value "$result" hold_tns)
    unconstrained=$(value "$result" unconstrained)
    unannotated=$(( $(value "$result" unannotated) + $(value "$result" partial) ))
    printf '%-6s %-6s %10.1f %12.1f %10.1f %12.1f %14d %12d  %s\n' $corner $mode \
      "$setup" "$setup_tns" "$hold" "$hold_tns" "$unconstrained" "$unannotated" "$usage"
    negative "$setup" && fail "$(printf '%s %s setup slack %.1f ps' $corner $mode "$setup")"
    negative "$hold" && fail "$(printf '%s %s hold slack %.1f ps' $corner $mode "$hold")"
    [ "$unconstrained" -eq 0 ] || fail "$corner $mode $unconstrained unconstrained endpoints"
    [ "$unannotated" -eq 0 ] || fail "$corner $mode $unannotated drivers not fully annotated"
    findings=$(value "$result" findings)
    [ "$findings" -eq 0 ] || fail "$corner $mode $findings other check_setup findings"
    warnings=$(value "$result" warnings)
    if [ "$warnings" -ne 0 ]; then
      fail "$corner $mode $warnings warnings while reading"
      grep '^warning ' "$result" | head -3 | cut -c9-
    fi
  done
done

printf '\nWorst slack by where the paths end (ps)\n'
printf '%-6s %-6s %12s %12s %12s %12s\n' corner mode "setup tiles" "setup top" "hold tiles" "hold top"
for corner in SS FF; do
  for mode in func shift; do
    result=$out/${corner}_$mode.result
    [ -s "$result" ] || continue
    printf '%-6s %-6s %12.1f %12.1f %12.1f %12.1f\n' $corner $mode \
      "$(value "$result" setup_slack_tiles)" "$(value "$result" setup_slack_top)" \
      "$(value "$result" hold_slack_tiles)" "$(value "$result" hold_slack_top)"
  done
done

# port reference of each session
printf '\nPort reference (ps)\n'
printf '%-6s %-6s %-8s %8s %8s %9s  %s\n' corner mode clock arrival mean registers pin
for corner in SS FF; do
  for mode in func shift; do
    result=$out/${corner}_$mode.result
    [ -s "$result" ] || continue
    grep -q '^reference ' "$result" || fail "$corner $mode has no port reference"
    awk -v corner=$corner -v mode=$mode '$1 == "reference" {
      printf "%-6s %-6s %-8s %8.1f %8.1f %9d  %s\n", corner, mode, $2, $4, $5, $6, $3 }' "$result"
  done
done

# slew, judged by slew.sh
printf '\nPins over the slew limit\n'
printf '%-6s %-6s %8s %8s  %s\n' corner mode tiles top "worst in the tiles"
for corner in SS FF; do
  for mode in func shift; do
    result=$out/${corner}_$mode.result
    [ -s "$result" ] || continue
    worst=$(awk '$1 == "slew_worst_tiles" { printf "%s %.1f ps (limit %.1f)", $2, $3, $4 }' "$result")
    printf '%-6s %-6s %8d %8d  %s\n' $corner $mode "$(value "$result" slew_violations_tiles)" \
      "$(value "$result" slew_violations_top)" "$worst"
  done
done

# The boundary budgets count from the mean clock arrival on each side, so
# the tile's registers should be clocked at about the time of the top's.
printf '\nMean clock arrival at the registers, func mode (ps)\n'
printf '%-6s %-8s %8s %8s %8s\n' corner copy tile top "tile-top"
for corner in SS FF; do
  result=$out/${corner}_func.result
  [ -s "$result" ] || continue
  top=$(awk '$1 == "arrival" && $2 == "top" { print $3 }' "$result")
  awk -v corner=$corner -v top="$top" '$1 == "arrival" && $2 != "top" {
    printf "%-6s %-8s %8.1f %8.1f %8.1f\n", corner, $2, $3, top, $3 - top }' "$result"
done
echo
verdict
