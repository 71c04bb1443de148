#!/usr/bin/env bash
# Checks run on every landing; prints one line per check and a closing count.
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Each check runs in the background with its own log; independent groups overlap.
start() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

finish() {
  local name=$1
  local rc
  rc=$(cat "$out/$name.rc" 2>/dev/null || echo 99)
  if [ "$rc" = 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $rc), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

passed=0
failed=0

# Model, cases and function
start model make model-test
start lint make lint
start cases make check-cases
start function_top signoff run signoff/margam_cabac.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_function_top
start function_sky130 signoff run signoff/margam_cabac_sky130.toml --only lock,design,bench -j 4 --out build/signoff/ci_function_sky130

# Flow: the engine through placement with its floorplan check, the top's synthesis
# against the placed engine's views, and the sky130 reference synthesis
start flow bash -c "make flow-ci && make -f flow/flow.mk flow-engine-views-placed && make flow-top-views && make flow-top-synth"
start sky130_synth make sky130-synth
wait

# Constraints of every level
top_netlist=build/flow/margam_cabac_top/orfs/results/ihp-sg13g2/margam_cabac/base/1_2_yosys.v
start early_engine signoff run signoff/cabac_engine.toml --early build/flow/cabac_engine/3_4_detail.odb --out build/signoff/ci_early_engine
start early_top signoff run signoff/margam_cabac.toml --early $top_netlist --out build/signoff/ci_early_top
start early_sky130 signoff run signoff/margam_cabac_sky130.toml --early build/checks/sky130/margam_cabac_sky130.v --out build/signoff/ci_early_sky130
wait

for name in model lint cases function_top function_sky130 flow sky130_synth early_engine early_top early_sky130; do
  finish "$name"
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
