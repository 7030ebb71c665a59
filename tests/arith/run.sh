#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/arith
mkdir -p "$work"
status=0

fail() {
  echo "FAIL: $1"
  status=1
}

# LINT
for top in sau_int_add sau_fp32_add; do
  if ! verilator --lint-only -Wall --top-module "$top" rtl/sau_fp32_add.sv rtl/sau_int_add.sv; then
    fail "lint of $top"
  fi
done

# VECTORS MATCH THEIR GENERATOR
if python3 tests/arith/fp32_add_gen.py --output "$work/fp32_add_unit_vectors.hex"; then
  if ! cmp -s "$work/fp32_add_unit_vectors.hex" tests/cases/fp32_add_unit_vectors.hex; then
    fail "tests/cases/fp32_add_unit_vectors.hex differs from its generator's output"
  fi
else
  fail "vector generator"
fi

# FP32 ADDER BENCH
rm -rf "$work/fp32_tb"
if verilator --binary --timing -j 2 --threads 1 -Wno-fatal --top-module fp32_add_tb \
    -Mdir "$work/fp32_tb" tests/arith/fp32_add_tb.sv rtl/sau_fp32_add.sv rtl/sau_int_add.sv \
    > "$work/fp32_tb.build.log" 2>&1; then
  "$work/fp32_tb/Vfp32_add_tb" > "$work/fp32_tb.log" 2>&1
  bench_status=$?
  grep -E "passed, .* failed|^vector" "$work/fp32_tb.log"
  if [ "$bench_status" -ne 0 ] || ! grep -q "^BENCH PASS" "$work/fp32_tb.log" \
      || ! grep -qE "^[0-9]+ passed, 0 failed$" "$work/fp32_tb.log"; then
    fail "FP32 adder bench, see $work/fp32_tb.log"
  fi
else
  fail "FP32 adder bench build, see $work/fp32_tb.build.log"
fi

# INT32 ADDER PROOF
rm -rf "$work/int_add"
if (cd tests/arith && sby -f -d "$root/$work/int_add" int_add.sby > "$root/$work/int_add.log" 2>&1); then
  if grep -q "DONE (PASS" "$work/int_add.log"; then
    echo "sau_int_add proof: PASS"
  else
    fail "INT32 adder proof, see $work/int_add.log"
  fi
else
  fail "INT32 adder proof, see $work/int_add.log"
fi

if [ "$status" -eq 0 ]; then
  echo "arith: PASS"
else
  echo "arith: FAIL"
fi
exit "$status"
