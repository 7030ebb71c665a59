#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

PERIOD_NS=1.176
BUILD=build/tb
RUNS=(
  "+test=workload"
  "+test=int_count"
  "+test=fp"
  "+test=evict"
  "+test=flush"
  "+test=credit"
  "+test=skewed"
  "+test=reset"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=model"
)
# arguments, if any, replace the list: tb/run.sh "+test=fp" "+test=random +seed=4"
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

# TB_START=ones or TB_START=random (with TB_SEED) starts every variable of the unit and the bench
# from that state instead of zero, as sign-off's gate-level runs do.
case "${TB_START:-zeros}" in
  zeros) START=() ;;
  ones) START=(+verilator+rand+reset+1) ;;
  random) START=(+verilator+rand+reset+2 "+verilator+seed+${TB_SEED:-1}") ;;
  *) echo "TB_START must be zeros, ones or random"; exit 1 ;;
esac

mkdir -p "$BUILD"

# reference model self-test
if ! verilator --binary -j 2 --threads 1 -Wno-fatal --top-module sau_ref_selftest -Mdir "$BUILD/selftest" \
    model/sau_ref_pkg.sv model/sau_ref_selftest.sv > "$BUILD/selftest.log" 2>&1; then
  tail -20 "$BUILD/selftest.log"
  echo "model self-test build failed"
  exit 1
fi
"$BUILD/selftest/Vsau_ref_selftest" | grep "^SELFTEST"
if ! "$BUILD/selftest/Vsau_ref_selftest" | grep -q '^SELFTEST PASS'; then
  echo "model self-test failed"
  exit 1
fi

build_start=$(date +%s.%N)
if ! verilator --binary --timing -j "${TB_JOBS:-4}" --threads 1 --timescale 1ns/1ps -Wno-fatal \
    --top-module sau_tb -Mdir "$BUILD/obj" -o Vsau_tb \
    rtl/*.sv rtl/macros/*.v sim/ICGx1_ASAP7_75t_L.v sim/ICGx8DC_ASAP7_75t_L.v model/sau_ref_pkg.sv tb/*.sv \
    > "$BUILD/build.log" 2>&1; then
  tail -40 "$BUILD/build.log"
  echo "build failed, see $BUILD/build.log"
  exit 1
fi
build_end=$(date +%s.%N)
printf "build %.1f s\n" "$(echo "$build_end - $build_start" | bc)"

failed=0
total=0
for args in "${RUNS[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/Vsau_tb" $args "+period_ns=$PERIOD_NS" "${START[@]}" > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf "%-24s %-4s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$figures"
done
printf "total %.1f s, %d failed\n" "$total" "$failed"
[ "$failed" -eq 0 ]
