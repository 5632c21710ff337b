#!/bin/bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."
start=$SECONDS

# Read the options
edit=""
if [ "${1:-}" = "--edit" ]; then
  edit="${2:?--edit needs a Tcl file}"
  shift 2
fi
database="${1:-}"

# Default to the newest database written after detail placement
if [ -z "$database" ]; then
  for candidate in build/flow/db/*.odb; do
    stage=$(basename "$candidate")
    stage=${stage%%_*}
    if [[ $stage =~ ^[0-9]+$ ]] && [ "$stage" -lt 8 ]; then
      continue
    fi
    if [ -z "$database" ] || [ "$candidate" -nt "$database" ]; then
      database=$candidate
    fi
  done
fi
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "scan shift: FAIL, no database (looked for ${database:-build/flow/db/8_detail_place.odb or later})"
  exit 1
fi

out=build/scan
if [ -n "$edit" ]; then
  out=build/scan/$(basename "$(dirname "$edit")")
fi
mkdir -p "$out"
rm -f "$out"/netlist.v "$out"/cells.v "$out"/chains.txt "$out"/shift.vvp "$out"/shift.log

# Write the netlist
echo "scan shift: netlist from $database${edit:+, edited by $edit}"
SCAN_DATABASE=$database SCAN_EDIT=$edit SCAN_NETLIST=$out/netlist.v \
  openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift.tcl > "$out/netlist.log" 2>&1
if [ ! -s "$out/netlist.v" ]; then
  cat "$out/netlist.log"
  echo "scan shift: FAIL, no netlist written"
  exit 1
fi
grep "^scan " "$out/netlist.log"

# Trace the chains and write the cell models
python3 scripts/scan_shift.py --netlist "$out/netlist.v" --cells "$out/cells.v" --chains "$out/chains.txt"
trace_status=$?
if [ ! -s "$out/chains.txt" ]; then
  echo "scan shift: FAIL, the trace wrote no chain table"
  exit 1
fi

# Build the simulation under Icarus
echo "scan shift: building with Icarus ($((SECONDS - start)) s)"
if ! iverilog -g2005 -o "$out/shift.vvp" -s scan_shift_tb \
    tb/scan_shift_tb.v "$out/netlist.v" macros/fakeram7_256x32.v macros/fakeregfile_128x64.v "$out/cells.v"; then
  echo "scan shift: FAIL, the netlist does not compile"
  exit 1
fi

# Shift every chain
echo "scan shift: shifting ($((SECONDS - start)) s)"
vvp -n "$out/shift.vvp" +chains="$out/chains.txt" | tee "$out/shift.log"

# Pass only when the trace and the simulation both pass
echo "scan shift: finished in $((SECONDS - start)) s"
if [ "$trace_status" -ne 0 ]; then
  echo "FAIL: the chain trace found faults"
  exit 1
fi
if ! grep -q "^scan shift: PASS$" "$out/shift.log" || grep -q "FAIL" "$out/shift.log"; then
  echo "FAIL: a chain did not return its pattern"
  exit 1
fi
echo "PASS"
