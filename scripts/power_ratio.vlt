`verilator_config

// Trace only the netlist and the pins of its cells
tracing_off -scope "power_dump*"
tracing_on -scope "power_dump.bench.dut*"
