#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

out=build/top_rtl/unit
mkdir -p "$out"

verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal \
  --top-module top_unit_tb -Mdir "$out" -o top_unit_tb \
  sim/ICGx1_ASAP7_75t_L.v \
  rtl/sau_sync.sv \
  rtl/sau_clock_gate.sv \
  rtl/sau_top_reset.sv \
  rtl/sau_egress_fifo.sv \
  rtl/sau_egress_arbiter.sv \
  rtl/sau_egress_credits.sv \
  rtl/sau_egress.sv \
  rtl/sau_top_fence.sv \
  tests/top/top_unit_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

status=0
for seed in 1 2 3 4; do
  "$out/top_unit_tb" +seed=$seed > "$out/seed$seed.log" 2>&1 || true
  if grep -q '^BENCH PASS$' "$out/seed$seed.log" && ! grep -q -e 'BENCH FAIL' -e 'Assertion failed' -e '%Error' "$out/seed$seed.log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL (see $out/seed$seed.log)"
    status=1
  fi
done
exit $status
