#!/usr/bin/env bash
# Link-down power ratio

set -u
cd "$(dirname "$0")/.."

DB=${1:-build/flow/db/8_detail_place.odb}
SPEF=${2:-}
OUT=build/power
THREADS=4
start=$SECONDS

say() {
  echo "power ratio: $* ($((SECONDS - start)) s)"
}

fail() {
  echo "power ratio: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in openroad verilator awk sed; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -d "${FLOW_HOME:-/nonexistent}" ] || fail "FLOW_HOME is not a folder"
[ -f "$DB" ] || fail "no database $DB"
[ -z "$SPEF" ] || [ -f "$SPEF" ] || fail "no parasitics file $SPEF"

# Copy the inputs, because the flow may rewrite them during the run
rm -rf "$OUT/cells" "$OUT"/*.vcd "$OUT"/*.log "$OUT/netlist.v"
mkdir -p "$OUT/cells"
cp "$DB" "$OUT/design.odb" || fail "cannot copy $DB"
if [ -n "$SPEF" ]; then
  cp "$SPEF" "$OUT/design.spef" || fail "cannot copy $SPEF"
fi
say "judging $DB${SPEF:+ with $SPEF}"

# Write the netlist
openroad -no_init -no_splash -exit > "$OUT/netlist.log" 2>&1 <<EOF
read_db $OUT/design.odb
write_verilog $OUT/netlist.v
EOF
[ -s "$OUT/netlist.v" ] || fail "no netlist written, see $OUT/netlist.log"
say "netlist written, $(grep -c '_ASAP7_75t_' "$OUT/netlist.v") cells"

# Copy the combinational cell models for each threshold voltage
# The kit ships RVT models only. Tracing stops below each cell's ports to keep the dump small.
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
for model in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$kit/empty.v"; do
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's#^\s*\(reg\|wire\|// Function\)\b#/*verilator tracing_off*/ &#' \
        -e 's#^endmodule#/*verilator tracing_on*/ &#' \
        "$model" > "$OUT/cells/$(basename "$model" .v)_$vt.v"
  done
done

# Model the sequential cells that the netlist uses
# The kit's flops are primitives that the simulator updates at once, so a flop behind a clock buffer would take the
# new value of a flop on the unbuffered clock. These models update at the clock edge instead.
sequential=$(sed -n 's/^module \([A-Za-z0-9]*\)_ASAP7_75t_R .*/\1/p' "$kit"/asap7sc7p5t_SEQ_RVT_*.v)
missing=""
for cell in $(awk '$1 ~ /_ASAP7_75t_/ { print $1 }' "$OUT/netlist.v" | sort -u); do
  grep -qx "${cell%_ASAP7_75t_*}" <<< "$sequential" || continue
  case $cell in
    SDFH*|SDFL*)
      edge=$([[ $cell == SDFH* ]] && echo posedge || echo negedge)
      printf 'module %s (output reg QN, input D, input SE, input SI, input CLK);\n' "$cell"
      printf '  always @(%s CLK) QN <= ~(SE ? SI : D);\nendmodule\n\n' "$edge" ;;
    DFFHQN*|DFFLQN*)
      edge=$([[ $cell == DFFH* ]] && echo posedge || echo negedge)
      printf 'module %s (output reg QN, input D, input CLK);\n' "$cell"
      printf '  always @(%s CLK) QN <= ~D;\nendmodule\n\n' "$edge" ;;
    ICG*)
      printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n' "$cell"
      printf '  /*verilator tracing_off*/\n  logic open;\n  always_latch if (!CLK) open = ENA | SE;\n'
      printf '  assign GCLK = CLK & open;\n  /*verilator tracing_on*/\nendmodule\n\n' ;;
    *)
      missing="$missing $cell" ;;
  esac
done > "$OUT/cells/sequential.sv"
[ -z "$missing" ] || fail "no model for the sequential cells$missing"

# Build the gate-level bench
# Names that begin with an underscore are traced too, because some top-level cells of the netlist have such names.
say "building the gate-level bench"
verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -j "$THREADS" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT -Wno-ZERODLY \
  --top-module power_dump -I"$PWD" --Mdir "$OUT/sim" -o power_sim \
  scripts/power_ratio.vlt "$OUT"/cells/*.v "$OUT/cells/sequential.sv" \
  macros/fakeram7_256x32.v macros/fakeregfile_128x64.v "$OUT/netlist.v" \
  tb/doppler_tracker_tb.sv tb/power_dump.sv > "$OUT/build.log" 2>&1 \
  || fail "the gate-level bench does not build, see $OUT/build.log"

# Run the workload and the idle test side by side
say "simulating the workload and idle runs"
for test in workload idle; do
  "$OUT/sim/power_sim" +test=$test +period_ns=1 +dump_file="$OUT/$test.full.vcd" > "$OUT/$test.log" 2>&1 &
done
wait

# Check each run and cut its window from the dump
# A run must pass its own checks, or its activity is not the workload's.
declare -A window=([workload]=sustained [idle]=idle)
cuts=()
for test in workload idle; do
  log="$OUT/$test.log"
  grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log" || fail "the $test run fails on the netlist, see $log"
  from_ns=$(awk -v key="${window[$test]}_start_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
  to_ns=$(awk -v key="${window[$test]}_end_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
  [ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "the $test run prints no window"
  say "$test run passes, window $from_ns to $to_ns ns"
  awk -v from_ps="$(awk -v t="$from_ns" 'BEGIN { printf "%d", t * 1000 + 0.5 }')" \
      -v to_ps="$(awk -v t="$to_ns" 'BEGIN { printf "%d", t * 1000 + 0.5 }')" \
      -f scripts/power_ratio.awk "$OUT/$test.full.vcd" > "$OUT/$test.vcd" &
  cuts+=($!)
done
for cut in "${cuts[@]}"; do
  wait "$cut" || fail "a window could not be cut from its dump"
done
rm -f "$OUT"/*.full.vcd
say "windows cut"

# Measure power and the gated share
say "measuring power"
POWER_DB="$OUT/design.odb" POWER_SPEF="${SPEF:+$OUT/design.spef}" \
  WORKLOAD_VCD="$OUT/workload.vcd" IDLE_VCD="$OUT/idle.vcd" \
  openroad -no_init -no_splash -threads "$THREADS" -exit scripts/power_ratio.tcl 2>&1 | tee "$OUT/power.log"
status=${PIPESTATUS[0]}

# Repeat with the workload's activity as the idle run, which the ratio check must reject
say "checking that a bad idle activity fails"
POWER_DB="$OUT/design.odb" POWER_SPEF="${SPEF:+$OUT/design.spef}" \
  WORKLOAD_VCD="$OUT/workload.vcd" IDLE_VCD="$OUT/workload.vcd" \
  openroad -no_init -no_splash -threads "$THREADS" -exit scripts/power_ratio.tcl > "$OUT/power_bad.log" 2>&1
bad_status=$?
grep "link-down" "$OUT/power_bad.log"
if [ "$bad_status" -ne 0 ] && grep -q "FAIL, link-down ratio" "$OUT/power_bad.log"; then
  say "the workload's activity as idle is rejected"
else
  fail "the ratio check accepts the workload's activity as idle"
fi

[ "$status" -eq 0 ] || fail "see $OUT/power.log"
say "PASS"
