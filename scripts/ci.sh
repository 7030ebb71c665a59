#!/bin/bash
# The checks that run on every landing; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
ci=build/ci
rm -rf "$ci"
mkdir -p "$ci"
flow_build=$ci/flow
passed=0
failed=0
failures=""

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: FAIL $name (log in $ci/$name.log)"
    tail -15 "$ci/$name.log"
  fi
}

run() {
  local name=$1
  shift
  "$@" > "$ci/$name.log" 2>&1
  record "$name" $?
}

# A signoff verdict other than PASS, OPEN or PARTIAL fails.
signoff_run() {
  local name=$1
  shift
  signoff run "$@" > "$ci/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! tail -1 "$ci/$name.log" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"; then
    status=1
  fi
  record "$name" $status
}

run lint scripts/lint.sh

# LAYOUT OF THE BANK, IN THE BACKGROUND
# Synthesis of every level and the bank's flow through global placement and scan stitching run
# beside the function checks.
(
  make -s bank-stitch FLOW_BUILD=$flow_build FLOW_THREADS=3 && make -s ingress-synth top-synth FLOW_BUILD=$flow_build FLOW_THREADS=3
) > "$ci/flow.log" 2>&1 &
flow_job=$!

# FUNCTION
# The partitions run their own unit benches on two cores each. The top's bench drives the RTL of
# every level and also runs coverage, so it gets four.
declare -A function_jobs
for level in sau_top sau_bank sau_ingress; do
  checks=lock,design,bench,mutants
  jobs=2
  if [ $level = sau_top ]; then
    checks=$checks,coverage
    jobs=4
  fi
  signoff run signoff/$level.toml -j $jobs --only $checks --out $ci/signoff-$level \
    > "$ci/function-$level.log" 2>&1 &
  function_jobs[$level]=$!
done
wait $flow_job
record flow $?

# CONSTRAINTS AND FLOORPLAN
# These run while the top's function checks go on.
signoff_run early-sau_bank signoff/sau_bank.toml --early $flow_build/sau_bank/7_gplace.odb --out $ci/early-sau_bank
signoff_run early-sau_ingress signoff/sau_ingress.toml --early $flow_build/sau_ingress/1_synth.v --out $ci/early-sau_ingress
signoff_run early-sau_top signoff/sau_top.toml --early $flow_build/sau_top/1_synth.v --out $ci/early-sau_top
run flow-rules-sau_bank env CHECK_LEVEL=sau_bank CHECK_DB=$flow_build/sau_bank/7_gplace.odb \
  openroad -no_init -no_splash -exit scripts/check_flow.tcl
run floorplan-sau_bank make -s bank-check CHECK_STAGE=stitch FLOW_BUILD=$flow_build

# The function checks end last.
for level in sau_top sau_bank sau_ingress; do
  wait "${function_jobs[$level]}"
  status=$?
  if [ $status -eq 0 ] && ! tail -1 "$ci/function-$level.log" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"; then
    status=1
  fi
  record "function-$level" $status
done

echo
[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
