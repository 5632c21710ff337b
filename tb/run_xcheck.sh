#!/bin/bash
# Four-state reset check

set -e
cd "$(dirname "$0")/.."

# take the RTL list from design.json, else every RTL file and the macro models
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("files") or []))')
if [ -z "$files" ]; then
  files="$(ls rtl/*.v) macros/fakeram7_256x32.v macros/fakeregfile_128x64.v"
fi

# build and run under Icarus
mkdir -p build/tb/xcheck
echo "xcheck: building with Icarus"
iverilog -g2012 -o build/tb/xcheck/xcheck.vvp -s xcheck_tb $files tb/icg_model.v tb/xcheck_tb.v
vvp -n build/tb/xcheck/xcheck.vvp | tee build/tb/xcheck/xcheck.log

# pass only on the PASS line with no failure before it
grep -q "^xcheck: PASS$" build/tb/xcheck/xcheck.log
! grep -q "^xcheck: FAIL" build/tb/xcheck/xcheck.log
