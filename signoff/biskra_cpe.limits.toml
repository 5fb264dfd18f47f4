# Biskra-CPE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size: about 50,000 placed instances, held as a ceiling at twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times power-virus power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram_256x64 = 3.0

# clocks: shift mode first, so that its 100 MHz clocks are not held to the functional period
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# AXI read master: R channel and arready in, AR channel and rready out
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

# line stream: data out, line_ready in
[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# sustained throughput through the scatter on the uniform-key run
[[goal]]
figure = "bench_min_uniform_rows_per_cycle"
min = 5.0

# key word from the input pins to its staging write, measured by the bench
[[goal]]
figure = "bench_max_key_latency_cycles"
max = 9
