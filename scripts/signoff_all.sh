#!/usr/bin/env bash
# make signoff: every level from synthesis to its views, the sign-off tool on each level and the
# project's own checks. Every part runs to its end and a closing list gives each part's result.
set -u
cd "$(dirname "$0")/.."

out=build/signoff/all
rm -rf "$out"
mkdir -p "$out"
jobs=${JOBS:-4}
names=()

# One part in the foreground, with its log, exit code and time
run() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "$(date -u +%H:%M:%S) start $name"
  "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.rc"
  echo $((SECONDS - begin)) > "$out/$name.seconds"
  echo "$(date -u +%H:%M:%S) end $name (exit $(cat "$out/$name.rc"))"
}

# A part that waits for an earlier one and fails without running when that failed
after() {
  local first=$1 name=$2
  shift 2
  if [ "$(cat "$out/$first.rc" 2>/dev/null)" = 0 ]; then
    run "$name" "$@"
  else
    echo "not run: $first failed" > "$out/$name.log"
    echo 98 > "$out/$name.rc"
    echo 0 > "$out/$name.seconds"
  fi
}

# Each part starts as soon as what it needs has passed: the engine's flow, then the
# engine's sign-off beside the top's flow, then the top's sign-off and the checks across the
# hierarchy. The sky130 reference and the RTL checks run beside them.
names+=(engine_flow signoff_engine engine_floorplan engine_antenna top_flow signoff_top top_antenna
  top_floorplan top_floorplan_bad flat_timing clock_skew scan_shift own_bad sky130_synth signoff_sky130
  sky130_check xprop compare_kits)
(
  run engine_flow bash -c "make flow-ci && make -f flow/flow.mk flow-engine-route"
  ( after engine_flow signoff_engine signoff run signoff/cabac_engine.toml -j "$jobs" --out build/signoff/cabac_engine
    after engine_flow engine_floorplan make -f flow/flow.mk flow-engine-check
    after engine_flow engine_antenna make check-antenna-engine ) &

  # The top on 4 threads, the count at which its layout was closed (a route repeats
  # exactly only at one thread count)
  after engine_flow top_flow bash -c "make flow-top-to-detail-place FLOW_THREADS=4 && \
      make flow-top-route FLOW_THREADS=4 && make handoff FLOW_THREADS=4"
  ( after top_flow signoff_top signoff run signoff/margam_cabac.toml -j "$jobs" --out build/signoff/margam_cabac ) &
  ( after top_flow top_antenna make check-antenna-top ) &
  ( after top_flow top_floorplan make -f flow/flow.mk flow-top-check
    after top_flow top_floorplan_bad make -f flow/flow.mk flow-top-check-bad
    after top_flow flat_timing make check-flat-timing
    after top_flow clock_skew make check-clock-skew
    after top_flow scan_shift make check-scan
    after top_flow own_bad make check-own-bad ) &
  wait
) &

# The sky130 reference is a synthesis only, so its sign-off is the function and size checks, and
# sky130_check.sh times it at 85 MHz.
(
  run sky130_synth make sky130-synth
  after sky130_synth signoff_sky130 signoff run signoff/margam_cabac_sky130.toml -j "$jobs" \
    --only lock,design,size,bench,coverage,mutants --out build/signoff/margam_cabac_sky130
  after sky130_synth sky130_check scripts/sky130_check.sh
) &
( run xprop make xprop-check ) &
( run compare_kits make compare-kits ) &
wait

failed=0
for name in "${names[@]}"; do
  rc=$(cat "$out/$name.rc" 2>/dev/null || echo 99)
  seconds=$(cat "$out/$name.seconds" 2>/dev/null || echo 0)
  if [ "$rc" = 0 ]; then
    printf 'PASS %-18s %6d s\n' "$name" "$seconds"
  else
    printf 'FAIL %-18s %6d s (exit %s, %s)\n' "$name" "$seconds" "$rc" "$out/$name.log"
    failed=$((failed + 1))
  fi
done
echo "$(( ${#names[@]} - failed )) of ${#names[@]} parts passed"
[ "$failed" = 0 ]
