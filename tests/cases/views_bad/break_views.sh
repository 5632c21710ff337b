#!/bin/bash
# Break two hand-off views

set -u
good="$1"
bad="$2"
mkdir -p "$bad"

# Copy the small views and link the large ones
for file in doppler_tracker.lef doppler_tracker_SS.lib doppler_tracker_FF.lib doppler_tracker_model.sdc; do
  cp "$good/$file" "$bad/$file" || exit 1
done
for file in doppler_tracker.gds doppler_tracker.v doppler_tracker.spef doppler_tracker_func.sdc doppler_tracker_shift.sdc; do
  ln -sf "$(realpath "$good/$file")" "$bad/$file" || exit 1
done

# Move reg_ack from M5 to M4 on the north edge
sed -i '/^  PIN reg_ack$/,/^  END reg_ack$/ s/LAYER M5 ;/LAYER M4 ;/' "$bad/doppler_tracker.lef"
if ! sed -n '/^  PIN reg_ack$/,/^  END reg_ack$/p' "$bad/doppler_tracker.lef" | grep -q "LAYER M4 ;"; then
  echo "views_bad: reg_ack has no M5 shape to move in $good/doppler_tracker.lef"
  exit 1
fi
echo "views_bad: moved reg_ack to M4"

# Drop the clock attribute of clk_tune from the FF model
sed -i '/pin("clk_tune")/,/capacitance/ {/clock : true;/d}' "$bad/doppler_tracker_FF.lib"
if sed -n '/pin("clk_tune")/,/capacitance/p' "$bad/doppler_tracker_FF.lib" | grep -q "clock : true;"; then
  echo "views_bad: clk_tune is still a clock in $bad/doppler_tracker_FF.lib"
  exit 1
fi
echo "views_bad: clk_tune is no longer a clock pin of the FF model"
