# Doppler tracker 1.1 sign-off: the loss-of-lock ECO on the routed 1.0 database
# Used at commit 285be6c, from the patched copy of the project (make eco_signoff there), whose paths these are.

include = ["signoff/doppler_tracker.limits.toml", "signoff/doppler_tracker.common.toml"]
design = "design.json"

# Resynthesized patched RTL and the ECO'd layout
[files]
synth = "build/synth/results/asap7/doppler_tracker/base/1_2_yosys.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# Hand-off views committed under views/1.1/, against those that make eco_views just wrote
[[rebuilt]]
committed = "views/1.1/doppler_tracker.lef"
built = "build/eco/views/doppler_tracker.lef"

[[rebuilt]]
committed = "views/1.1/doppler_tracker_SS.lib"
built = "build/eco/views/doppler_tracker_SS.lib"

[[rebuilt]]
committed = "views/1.1/doppler_tracker_FF.lib"
built = "build/eco/views/doppler_tracker_FF.lib"

# Everything but the ECO's own cells stays as routed in 1.0
[frozen]
start = "build/start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_loop.u_loop_status.lost_pending$_SDFFE_PP0P_",
  "u_loop.u_loop_status.status_data[81]$_DFFE_PP_",
  "u_reg_port.lock_lost$_SDFFE_PN0P_",
  "u_reg_port._4964_",
  "u_reg_port._4965_",
  "u_reg_port._4966_",
  "u_reg_port._4967_",
  "u_reg_port._4968_",
  "u_reg_port._4969_",
  "u_reg_port._4970_",
  "u_reg_port._4971_",
  "u_reg_port._4972_",
  "u_reg_port._4973_",
  "u_reg_port._4974_",
  "u_reg_port._4975_",
  "u_reg_port._4976_",
  "u_reg_port._4977_",
  "u_reg_port._4978_",
]
reason = "the three flops that the ECO adds are new clock-tree sinks; the 15 cells of the 1.0 read cone of reg_rdata[1] drive nothing once its new cone is in, and the ECO removes them"

# Bounds from the ECO plan, set before the ECO run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 450
