# Doppler tracker limits

kind = "block"
kit = "asap7"

# twice the planned 52,000 cells
cells = 104000

[timing]

# functional clocks
[[timing.clock]]
name = "clk_samp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "clk_tune"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.240]

# scan shift on every root
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# sample ports
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# laser offset
[[timing.port]]
name = "laser_*"
modes = ["func"]
output_ns = [0.0, 4.400]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# other ports, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for static IR drop
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 1.5

# search time with one butterfly
[[goal]]
figure = "bench_search_cycles"
max = 6000

# one derotated word per cycle on the sustained workload
[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

# NCO register back to itself
[[goal]]
figure = "bench_loop_delay_cycles"
max = 10

# outline at 53% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 21480
