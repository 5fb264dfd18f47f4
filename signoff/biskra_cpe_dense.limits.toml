# Biskra-CPE sign-off limits, from the specification: release 4.0, the compact
# derivative biskra_cpe_dense, with the function, ports, pin order and 1.15 GHz
# grade of release 2.1 in a 2:1 outline at 60% starting utilization

kind = "block"
kit = "asap7"

# the requirements' estimate of about 50,000 placed instances, held as a ceiling
# at twice that; the specification's corrected size of about 73,000 synthesized
# cells lies within it
cells = 100000

[limits]
# 3% per rail at 1.25 times power-virus power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
# power is averaged over the virus run's steady state only: the run prints the
# simulation times (ns) at which that window opens and closes
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram_256x64 = 3.0

# clocks: shift mode first, so that its 100 MHz clocks are not held to the functional period
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# 1.15 GHz grade; the port budgets below are the neighbours' delays and stay in ns
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.869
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

# outline: 2:1 at 60% starting utilization of release 2.1's netlist, that is
# release 1.0's 29,263 um2 times 50.36 / 60 (24,560 um2), held within 1%
[[goal]]
figure = "die_area_um2"
min = 24310
max = 24810

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
