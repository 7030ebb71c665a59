#!/bin/sh
# Builds the ingress unit bench with Verilator and runs each test; exits non-zero on any miss.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/ingress_rtl/bench"
mkdir -p "$build"
cd "$root"

verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ingress_tb --Mdir "$build/obj" -o ingress_tb \
  tests/ingress/icg_model.vlt sim/ICGx1_ASAP7_75t_L.v rtl/sau_clock_gate.sv rtl/sau_ingress*.sv \
  tests/ingress/ingress_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for run in "test=random seed=1" "test=random seed=2" "test=random seed=3" "test=balanced seed=1" \
           "test=skewed seed=1" "test=reset seed=1" "test=reset seed=2" "test=counters seed=1" \
           "test=stall seed=1"; do
  name=$(echo "$run" | tr ' =' '_-')
  args=$(for a in $run; do printf '+%s ' "$a"; done)
  "$build/obj/ingress_tb" $args > "$build/$name.log" 2>&1 || true
  if grep -q "^BENCH PASS$" "$build/$name.log" && ! grep -qE "BENCH FAIL|BENCH ERROR|Assertion failed|%Error" "$build/$name.log"; then
    echo "PASS $run $(grep FIGURE "$build/$name.log" | tr '\n' ' ')"
  else
    echo "FAIL $run (see $build/$name.log)"
    status=1
  fi
done
exit $status
