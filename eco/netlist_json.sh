#!/bin/bash
# Yosys JSON of a synthesized netlist, with the ASAP7 cells and the SRAMs read as
# black boxes from their Liberty, so that every cell pin has its direction.
# Usage: eco/netlist_json.sh NETLIST.v OUT.json
set -euo pipefail
netlist=$1
out=$2
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for file in $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_2*.lib.gz \
            $lib/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib \
            $lib/fakeregfile_128x64.lib $lib/fakeram7_256x32.lib; do
  [ -f "$file" ] || { echo "netlist_json: missing $file" >&2; exit 1; }
  reads="$reads read_liberty -lib -ignore_miss_func $file;"
done
TMPDIR=/tmp yosys -q -p "$reads read_verilog $netlist; hierarchy -top doppler_tracker; write_json $out"
test -s "$out" || { echo "netlist_json: no output" >&2; exit 1; }
