# Doppler tracker sign-off, shared by release 1.0 and the 1.1 ECO

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# SRAMs, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a mux-D scan flop and stitches 18 chains by location after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_samp_n"]
stages = 3
modes = ["func"]
reason = "asynchronous pin, three-stage synchronizer in the ungated clk_samp leaf, applied synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
stages = 3
modes = ["func"]
reason = "asynchronous pin, three-stage synchronizer in the register port, applied synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_tune_n"]
stages = 3
modes = ["func"]
reason = "asynchronous pin, three-stage synchronizer in the laser port, applied synchronously"

# Crossings between clk_samp, clk_reg and clk_tune
[[crossing]]
scheme = "synchroniser"
from = ["*cfg_req", "*cfg_ack", "*status_req", "*status_ack", "*preload_req", "*preload_ack", "*step_req", "*step_ack", "*reg_ready", "*samp_ready", "*tune_ready"]
reason = "four-phase requests and acknowledges and the ready levels, each a register into a two-stage sync_cell of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["*cfg_addr", "*cfg_data", "*cfg_aux", "*status_data", "*preload_data", "*step_up"]
reason = "held from the request until the acknowledge, and loaded only under the synchronized request"

[power]
sources.VDD = [
  ["M7", 9.160, 5.000],
  ["M7", 9.160, 25.000],
  ["M7", 9.160, 45.000],
  ["M7", 9.160, 65.000],
  ["M7", 9.160, 85.000],
  ["M7", 9.160, 105.000],
  ["M7", 19.160, 5.000],
  ["M7", 19.160, 25.000],
  ["M7", 19.160, 45.000],
  ["M7", 19.160, 65.000],
  ["M7", 19.160, 85.000],
  ["M7", 19.160, 105.000],
  ["M7", 29.160, 5.000],
  ["M7", 29.160, 25.000],
  ["M7", 29.160, 45.000],
  ["M7", 29.160, 65.000],
  ["M7", 29.160, 85.000],
  ["M7", 29.160, 105.000],
  ["M7", 39.160, 5.000],
  ["M7", 39.160, 25.000],
  ["M7", 39.160, 45.000],
  ["M7", 39.160, 65.000],
  ["M7", 39.160, 85.000],
  ["M7", 39.160, 105.000],
  ["M7", 49.160, 5.000],
  ["M7", 49.160, 25.000],
  ["M7", 49.160, 45.000],
  ["M7", 49.160, 65.000],
  ["M7", 49.160, 85.000],
  ["M7", 49.160, 105.000],
  ["M7", 59.160, 5.000],
  ["M7", 59.160, 25.000],
  ["M7", 59.160, 45.000],
  ["M7", 59.160, 65.000],
  ["M7", 59.160, 85.000],
  ["M7", 59.160, 105.000],
  ["M7", 69.160, 5.000],
  ["M7", 69.160, 25.000],
  ["M7", 69.160, 45.000],
  ["M7", 69.160, 65.000],
  ["M7", 69.160, 85.000],
  ["M7", 69.160, 105.000],
  ["M7", 79.160, 5.000],
  ["M7", 79.160, 25.000],
  ["M7", 79.160, 45.000],
  ["M7", 79.160, 65.000],
  ["M7", 79.160, 85.000],
  ["M7", 79.160, 105.000],
  ["M7", 89.160, 5.000],
  ["M7", 89.160, 25.000],
  ["M7", 89.160, 45.000],
  ["M7", 89.160, 65.000],
  ["M7", 89.160, 85.000],
  ["M7", 89.160, 105.000],
  ["M7", 99.160, 5.000],
  ["M7", 99.160, 25.000],
  ["M7", 99.160, 45.000],
  ["M7", 99.160, 65.000],
  ["M7", 99.160, 85.000],
  ["M7", 99.160, 105.000],
  ["M7", 109.160, 5.000],
  ["M7", 109.160, 25.000],
  ["M7", 109.160, 45.000],
  ["M7", 109.160, 65.000],
  ["M7", 109.160, 85.000],
  ["M7", 109.160, 105.000],
  ["M7", 119.160, 5.000],
  ["M7", 119.160, 25.000],
  ["M7", 119.160, 45.000],
  ["M7", 119.160, 65.000],
  ["M7", 119.160, 85.000],
  ["M7", 119.160, 105.000],
  ["M7", 129.160, 5.000],
  ["M7", 129.160, 25.000],
  ["M7", 129.160, 45.000],
  ["M7", 129.160, 65.000],
  ["M7", 129.160, 85.000],
  ["M7", 129.160, 105.000],
  ["M7", 139.160, 5.000],
  ["M7", 139.160, 25.000],
  ["M7", 139.160, 45.000],
  ["M7", 139.160, 65.000],
  ["M7", 139.160, 85.000],
  ["M7", 139.160, 105.000],
  ["M7", 149.160, 5.000],
  ["M7", 149.160, 25.000],
  ["M7", 149.160, 45.000],
  ["M7", 149.160, 65.000],
  ["M7", 149.160, 85.000],
  ["M7", 149.160, 105.000],
  ["M7", 159.160, 5.000],
  ["M7", 159.160, 25.000],
  ["M7", 159.160, 45.000],
  ["M7", 159.160, 65.000],
  ["M7", 159.160, 85.000],
  ["M7", 159.160, 105.000],
  ["M7", 169.160, 5.000],
  ["M7", 169.160, 25.000],
  ["M7", 169.160, 45.000],
  ["M7", 169.160, 65.000],
  ["M7", 169.160, 85.000],
  ["M7", 169.160, 105.000],
]
sources.VSS = [
  ["M7", 4.160, 15.000],
  ["M7", 4.160, 35.000],
  ["M7", 4.160, 55.000],
  ["M7", 4.160, 75.000],
  ["M7", 4.160, 95.000],
  ["M7", 4.160, 115.000],
  ["M7", 14.160, 15.000],
  ["M7", 14.160, 35.000],
  ["M7", 14.160, 55.000],
  ["M7", 14.160, 75.000],
  ["M7", 14.160, 95.000],
  ["M7", 14.160, 115.000],
  ["M7", 24.160, 15.000],
  ["M7", 24.160, 35.000],
  ["M7", 24.160, 55.000],
  ["M7", 24.160, 75.000],
  ["M7", 24.160, 95.000],
  ["M7", 24.160, 115.000],
  ["M7", 34.160, 15.000],
  ["M7", 34.160, 35.000],
  ["M7", 34.160, 55.000],
  ["M7", 34.160, 75.000],
  ["M7", 34.160, 95.000],
  ["M7", 34.160, 115.000],
  ["M7", 44.160, 15.000],
  ["M7", 44.160, 35.000],
  ["M7", 44.160, 55.000],
  ["M7", 44.160, 75.000],
  ["M7", 44.160, 95.000],
  ["M7", 44.160, 115.000],
  ["M7", 54.160, 15.000],
  ["M7", 54.160, 35.000],
  ["M7", 54.160, 55.000],
  ["M7", 54.160, 75.000],
  ["M7", 54.160, 95.000],
  ["M7", 54.160, 115.000],
  ["M7", 64.160, 15.000],
  ["M7", 64.160, 35.000],
  ["M7", 64.160, 55.000],
  ["M7", 64.160, 75.000],
  ["M7", 64.160, 95.000],
  ["M7", 64.160, 115.000],
  ["M7", 74.160, 15.000],
  ["M7", 74.160, 35.000],
  ["M7", 74.160, 55.000],
  ["M7", 74.160, 75.000],
  ["M7", 74.160, 95.000],
  ["M7", 74.160, 115.000],
  ["M7", 84.160, 15.000],
  ["M7", 84.160, 35.000],
  ["M7", 84.160, 55.000],
  ["M7", 84.160, 75.000],
  ["M7", 84.160, 95.000],
  ["M7", 84.160, 115.000],
  ["M7", 94.160, 15.000],
  ["M7", 94.160, 35.000],
  ["M7", 94.160, 55.000],
  ["M7", 94.160, 75.000],
  ["M7", 94.160, 95.000],
  ["M7", 94.160, 115.000],
  ["M7", 104.160, 15.000],
  ["M7", 104.160, 35.000],
  ["M7", 104.160, 55.000],
  ["M7", 104.160, 75.000],
  ["M7", 104.160, 95.000],
  ["M7", 104.160, 115.000],
  ["M7", 114.160, 15.000],
  ["M7", 114.160, 35.000],
  ["M7", 114.160, 55.000],
  ["M7", 114.160, 75.000],
  ["M7", 114.160, 95.000],
  ["M7", 114.160, 115.000],
  ["M7", 124.160, 15.000],
  ["M7", 124.160, 35.000],
  ["M7", 124.160, 55.000],
  ["M7", 124.160, 75.000],
  ["M7", 124.160, 95.000],
  ["M7", 124.160, 115.000],
  ["M7", 134.160, 15.000],
  ["M7", 134.160, 35.000],
  ["M7", 134.160, 55.000],
  ["M7", 134.160, 75.000],
  ["M7", 134.160, 95.000],
  ["M7", 134.160, 115.000],
  ["M7", 144.160, 15.000],
  ["M7", 144.160, 35.000],
  ["M7", 144.160, 55.000],
  ["M7", 144.160, 75.000],
  ["M7", 144.160, 95.000],
  ["M7", 144.160, 115.000],
  ["M7", 154.160, 15.000],
  ["M7", 154.160, 35.000],
  ["M7", 154.160, 55.000],
  ["M7", 154.160, 75.000],
  ["M7", 154.160, 95.000],
  ["M7", 154.160, 115.000],
  ["M7", 164.160, 15.000],
  ["M7", 164.160, 35.000],
  ["M7", 164.160, 55.000],
  ["M7", 164.160, 75.000],
  ["M7", 164.160, 95.000],
  ["M7", 164.160, 115.000],
]

