#!/bin/bash
# Lints the RTL of every level with Verilator and checks that Yosys reads it.
set -euo pipefail
cd "$(dirname "$0")/.."

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_32x46.v sim/ICGx1_ASAP7_75t_L.v sim/ICGx8DC_ASAP7_75t_L.v"
seq_lib="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

# VERILATOR
verilator --lint-only -Wall -Wno-DECLFILENAME --top-module sau_top $models $files

# YOSYS
# The kit's clock gate and the macros are black boxes here.
mkdir -p build
yosys -q -l build/lint.yosys.log -p "read_liberty -lib $seq_lib; read_verilog -lib $models; read_slang $files --top sau_top; hierarchy -check -top sau_top; proc" >/dev/null

echo "lint: sau_top and its partitions are clean in Verilator and read by Yosys"
