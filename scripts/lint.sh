#!/bin/bash
# Lints the RTL of every level with Verilator and checks that Yosys reads it.
set -euo pipefail
cd "$(dirname "$0")/.."

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_32x46.v sim/ICGx1_ASAP7_75t_L.v"

verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module sau_top $files $models
yosys -q -p "read_slang $files --top sau_top; hierarchy -top sau_top; proc" >/dev/null
echo "lint: RTL of sau_top clean in Verilator and read by Yosys"
