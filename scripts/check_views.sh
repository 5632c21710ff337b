#!/bin/bash
# Hand-off view check

set -u
cd "$(dirname "$0")/.."
start=$SECONDS

# Read the options
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
views="${1:-${VIEWS:-build/flow/views}}"
odb="${2:-${ODB:-build/flow/db/final.odb}}"
spef="${3:-${SPEF:-$(dirname "$odb")/final.spef}}"
out=build/views_check
if [ "$bad" -eq 1 ]; then
  out=build/views_check/bad
fi
mkdir -p "$out"
rm -f "$out"/ports.txt "$out"/wrapper.v "$out"/model_*.txt "$out"/flat_*.txt "$out"/*.log

fail() {
  echo "views: $1"
  echo "FAIL"
  exit 1
}

# Find the views, the database and its parasitics
for file in doppler_tracker.gds doppler_tracker.lef doppler_tracker.v doppler_tracker.spef doppler_tracker_SS.lib doppler_tracker_FF.lib \
    doppler_tracker_func.sdc doppler_tracker_shift.sdc doppler_tracker_model.sdc; do
  [ -s "$views/$file" ] || fail "no $views/$file"
done
[ -s "$odb" ] || fail "no routed database $odb"
[ -s "$spef" ] || fail "no parasitics $spef"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the platform's libraries cannot be found"
echo "views: checking $views against $odb with $spef"

# Derive the bad views from the good ones
if [ "$bad" -eq 1 ]; then
  tests/cases/views_bad/break_views.sh "$views" "$out/views" || fail "could not derive the bad views from $views"
  views=$out/views
  echo "views: checking the bad views in $views"
fi

status=0

# Check the abstract against the netlist and the pin plan
echo "views: abstract and netlist ($((SECONDS - start)) s)"
python3 scripts/check_views.py abstract --views "$views" --work "$out" || status=1
[ -s "$out/wrapper.v" ] || fail "no wrapper written, so the models cannot be timed"

# Read each model with the abstract and time the wrapper around it
for corner in SS FF; do
  echo "views: model $corner ($((SECONDS - start)) s)"
  ROLE=model CORNER=$corner VIEWS=$views WORK=$out \
    openroad -no_init -no_splash -threads 4 -exit scripts/check_views.tcl > "$out/model_$corner.log" 2>&1
  grep -E "^(PASS|FAIL|views:|Error|\[ERROR)" "$out/model_$corner.log"
  if ! grep -q "^views: model session at $corner done$" "$out/model_$corner.log"; then
    grep -q "failed in the model session" "$out/model_$corner.log" || echo "views: model session at $corner did not finish"
    status=1
  fi
done

# Time the flat block at both corners at once, one corner a session
echo "views: flat block at SS and FF, about two minutes ($((SECONDS - start)) s)"
for corner in SS FF; do
  ROLE=flat CORNER=$corner VIEWS=$views WORK=$out STAGE_IN=$odb SPEF=$spef \
    openroad -no_init -no_splash -threads 2 -exit scripts/check_views.tcl > "$out/flat_$corner.log" 2>&1 &
done
wait
for corner in SS FF; do
  grep -E "^(PASS|FAIL|views:|Error|\[ERROR)" "$out/flat_$corner.log"
  grep -q "^views: flat session at $corner done$" "$out/flat_$corner.log" || { echo "views: flat session at $corner did not finish"; status=1; }
done

# Compare the boundary figures
echo "views: comparing the boundary ($((SECONDS - start)) s)"
python3 scripts/check_views.py compare --views "$views" --work "$out" || status=1

echo "views: finished in $((SECONDS - start)) s, logs in $out"
if [ "$status" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
