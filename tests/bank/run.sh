#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

build=build/bank_rtl/bench
mkdir -p build/bank_rtl
fp32=rtl/sau_fp32_add.sv
if [ ! -f "$fp32" ]; then
  fp32=build/bank_rtl/sau_fp32_add.sv
fi

verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sau_bank_tb --Mdir "$build" -o sau_bank_tb \
  sim/ICGx1_ASAP7_75t_L.v sim/ICGx8DC_ASAP7_75t_L.v rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_32x46.v \
  rtl/sau_clock_gate.sv rtl/sau_macro_clock_gate.sv rtl/sau_data_ram.sv rtl/sau_tag_ram.sv rtl/sau_int_add.sv "$fp32" \
  rtl/sau_bank_input.sv rtl/sau_bank_victim.sv rtl/sau_bank_tag.sv rtl/sau_bank_forward.sv \
  rtl/sau_bank_evict.sv rtl/sau_bank_walker.sv rtl/sau_bank.sv \
  tests/bank/sau_bank_tb.sv > "$build.log" 2>&1 || { tail -30 "$build.log"; exit 1; }

status=0
for test in random stream directed reset gating fp walk workload shift; do
  "$build/sau_bank_tb" +test=$test +verilator+seed+1 > "$build.$test.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$build.$test.log" && ! grep -q "BENCH FAIL\|BENCH ERROR\|Assertion failed\|%Error" "$build.$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test"
    tail -20 "$build.$test.log"
    status=1
  fi
done
exit $status
