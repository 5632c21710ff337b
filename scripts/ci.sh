#!/usr/bin/env bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."

OUT=build/ci
rtl_checks=lock,design,bench,mutants,coverage
DB=build/flow/db
mkdir -p "$OUT"
passed=0
failed=0

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "--- $name: passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "--- $name: FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

# Check that the installed tools are there
tools() {
  local missing=0
  for tool in signoff openroad yosys verilator iverilog make python3; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; missing=1; }
  done
  [ -d "${FLOW_HOME:-/nonexistent}" ] || { echo "FLOW_HOME is not a folder"; missing=1; }
  return $missing
}

# Accept SIGNOFF PASS, OPEN or PARTIAL as the last line
verdict() {
  local log="$1"
  tail -n 1 "$log"
  tail -n 1 "$log" | grep -q -E "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

wait_rtl_checks() {
  wait "$rtl_pid"
  grep -E "^(PASS|FAIL|OPEN|ERROR) " "$OUT/signoff-rtl.log"
  verdict "$OUT/signoff-rtl.log"
}

place() {
  make place stitch > "$OUT/place.log" 2>&1
  local status=$?
  grep -E "global place:|scan stitch: chain|Error|ERROR" "$OUT/place.log" | tail -n 25
  return $status
}

place_gate() {
  local mode="$1"
  MODE=$mode PLACED=$DB/5_global_place.odb openroad -no_init -no_splash -threads 4 -exit scripts/place_gate.tcl
}

signoff_early() {
  signoff run signoff/doppler_tracker.toml --early $DB/6_scan_stitch.odb --out "$OUT/signoff-early" > "$OUT/signoff-early.log" 2>&1
  grep -E "^(PASS|FAIL|OPEN|ERROR) " "$OUT/signoff-early.log"
  verdict "$OUT/signoff-early.log"
}

floorplan_check() {
  FLOORPLAN=$DB/2_floorplan.odb PLACED=$DB/6_scan_stitch.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

floorplan_check_rejects_bad() {
  local bad=tests/cases/floorplan_bad
  ! FLOORPLAN=$bad/floorplan.def PLACED=$bad/floorplan.def SETTINGS=$bad/settings.tcl \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$OUT/floorplan_bad.log" 2>&1
  local rejected=$?
  grep -c "^FAIL" "$OUT/floorplan_bad.log"
  return $rejected
}

step "tools" tools

# Run the RTL checks beside the flow, which takes eight threads
echo "=== signoff $rtl_checks (in the background)"
signoff run signoff/doppler_tracker.toml --only "$rtl_checks" --out "$OUT/signoff-rtl" > "$OUT/signoff-rtl.log" 2>&1 &
rtl_pid=$!

step "flow through global placement and scan stitch" place
step "placement gate, func" place_gate func
step "placement gate, shift" place_gate shift
step "signoff early on the placed design" signoff_early
step "floorplan and scan targets" floorplan_check
step "floorplan check rejects a bad floorplan" floorplan_check_rejects_bad
step "signoff $rtl_checks" wait_rtl_checks

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
