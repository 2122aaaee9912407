`verilator_config

// The bench's own variables are left out: tracing them stops Verilator with an internal error.
tracing_off -scope "activity_top.bench.*"
tracing_on -scope "activity_top.bench.dut.*"
