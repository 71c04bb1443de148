#!/bin/bash
# Flat timing of margam_cabac in every mode and corner, or of a tightened copy with --bad
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/checks/flat_timing}
sessions="func-slow func-fast shift-slow shift-fast"

# With --bad, a copy of the constraints with clk_core at 6.0 ns instead of 8.47
# must fail on setup, and the script passes only if it does.
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  out=build/checks/flat_timing_bad
  sessions="func-slow"
fi
mkdir -p $out
rm -f $out/*.log $out/*.rc $out/*.summary $out/*.tsv $out/*.rpt $out/*.reference
export FLAT_OUT=$out

if [ $bad = 1 ]; then
  sed 's/: 8.47}/: 6.0}/' flow/margam_cabac.sdc > $out/margam_cabac.sdc
  if ! grep -q ': 6.0}' $out/margam_cabac.sdc; then
    echo "flat_timing --bad: the clk_core period was not found in the constraints"
    exit 1
  fi
  export FLAT_SDC=$out/margam_cabac.sdc
fi

# Sessions run four at a time: the top with the engine's timing view first, then
# the flat ones, which read its figures for the comparison.
run() {
  local view=$1 session=$2
  FLAT_VIEW=$view SIGNOFF_MODE=${session%-*} FLAT_CORNER=${session#*-} \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/$view-$session.log 2>&1
  echo $? > $out/$view-$session.rc
}

for view in top flat; do
  for session in $sessions; do
    run $view $session &
  done
  wait
done

status=0
for view in top flat; do
  for session in $sessions; do
    rc=$(cat $out/$view-$session.rc)
    if [ "$view" = top ] && [ "$rc" = 0 ]; then
      continue
    fi
    if [ "$view" = flat ] && grep -q "^flat_timing flat-$session PASS" $out/flat-$session.log && [ "$rc" = 0 ]; then
      continue
    fi
    echo "flat_timing: $view-$session failed (exit $rc), last lines of $out/$view-$session.log:"
    grep -v '^ ' $out/$view-$session.log | tail -n 6 | sed 's/^/    /'
    status=1
  done
done

cat $out/flat-*.summary 2>/dev/null | grep -E '^(timing|compare)'
grep -h '^flat_timing ' $out/flat-*.log

if [ $bad = 1 ]; then
  if grep -q '^flat_timing flat-func-slow FAIL: setup WNS' $out/flat-func-slow.log; then
    echo "flat_timing --bad: the tightened period fails, as it must"
    exit 0
  fi
  echo "flat_timing --bad: the tightened period did not fail on setup"
  exit 1
fi
if [ $status = 0 ]; then
  echo "flat_timing: PASS"
else
  echo "flat_timing: FAIL"
fi
exit $status
