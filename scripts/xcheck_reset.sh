#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
build=${2:-build/dft/xcheck}
mkdir -p "$build"

# ELABORATION
# Icarus cannot index the RTL's nested packed arrays with loop variables, so Yosys elaborates
# the RTL and writes it back after proc only. Each if and case becomes a mux whose unknown
# select gives an unknown result, which is stricter than event-driven RTL semantics.
models="rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_32x46.v sim/ICGx1_ASAP7_75t_L.v sim/ICGx8DC_ASAP7_75t_L.v"
if ! yosys -q -l "$build/yosys.log" -p "read_verilog -lib $models; read_slang $(echo "$rtl"/sau_*.sv) --top sau_top;
    hierarchy -check -top sau_top; proc; bwmuxmap; write_verilog -noattr $build/sau_top.proc.v" > /dev/null; then
  echo "xcheck_reset: FAIL, Yosys stopped (see $build/yosys.log)"
  exit 1
fi

# SIMULATION
if ! iverilog -g2012 -s xcheck_reset_tb -o "$build/xcheck_reset.vvp" scripts/xcheck_reset.sv \
    "$build/sau_top.proc.v" $models > "$build/iverilog.log" 2>&1; then
  echo "xcheck_reset: FAIL, iverilog stopped (see $build/iverilog.log)"
  exit 1
fi

failed=0
for ready in 0 1; do
  log="$build/rsp_ready_$ready.log"
  vvp -n "$build/xcheck_reset.vvp" "+rsp_ready=$ready" > "$log" 2>&1
  summary=$(grep '^xcheck_reset: ' "$log")
  if [ -z "$summary" ]; then
    echo "xcheck_reset: FAIL, rsp_ready $ready run did not finish (see $log)"
    failed=1
    continue
  fi
  grep -v '^xcheck_reset: ' "$log" | grep -v '^VCD\|\$finish' | head -20
  echo "$summary"
  if ! echo "$summary" | grep -q ' 0 unknown$'; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "xcheck_reset: FAIL"
  exit 1
fi
echo "xcheck_reset: PASS"
