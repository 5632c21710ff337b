# Doppler tracker sign-off

include = ["signoff/doppler_tracker.limits.toml", "signoff/doppler_tracker.common.toml"]
design = "design.json"

# Database to judge, by its stage name under build/flow/db
[vars]
stage = "final"

# Views
[files]
synth = "build/flow/results/asap7/doppler_tracker/base/1_2_yosys.v"
odb = "build/flow/db/$stage.odb"
gds = "build/flow/db/final.gds"

# Hand-off views committed under views/, against those that make views just wrote
[[rebuilt]]
committed = "views/doppler_tracker.lef"
built = "build/flow/views/doppler_tracker.lef"

[[rebuilt]]
committed = "views/doppler_tracker_SS.lib"
built = "build/flow/views/doppler_tracker_SS.lib"

[[rebuilt]]
committed = "views/doppler_tracker_FF.lib"
built = "build/flow/views/doppler_tracker_FF.lib"

