# ECO1 of release 1.0: CREDIT_ERROR write one to clear, in metal only on the
# spare cells of the 1.0 layout
include = ["signoff/biskra_cpe_eco1.limits.toml", "signoff/power_sources.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/biskra_cpe.v"
def = "build/eco1/layout/eco1.def"
gds = "build/eco1/layout/eco1.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports
# Every input is driven by a BUFx2 and every output sees 4 fF, as the SDC sets.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# credit_ready takes the line stream's output budget.
[[timing.port]]
name = "credit_ready"
modes = ["func"]
output_ns = [0.0, 0.470]

# In func the scan ports take the smallest budgets of the core ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.470]

# Shift keeps the functional budgets on the 10 ns clocks, and gives the
# tester 2 ns of the period at the scan ports.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "line_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "credit_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Macros
# The kit has typical timing only. The Liberty views are run-time copies of
# the kit's without power tables, because the macros' power is counted by
# power.macro_mw.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib = { typical = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the 56 chains are stitched after global placement; scan_out is tied low in the RTL until then"

# Structure
[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst", "m_axi_arid", "m_axi_arcache", "m_axi_arprot"]
reason = "fixed AXI attributes: 32-byte INCR bursts with ID 0, normal non-cacheable bufferable, unprivileged secure data"

[[allow]]
what = "unread_input"
names = ["m_axi_rid", "apb_paddr[0]", "apb_paddr[1]"]
reason = "every burst is issued with ID 0 and returns in order, so the read ID is not needed; registers are word aligned, so the two low APB address bits are ignored"

# Crossings
# Test mode bypasses the reset synchronizers, so in shift the resets reach
# the synchronous reset logic directly and the tester holds them.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "test_mode bypasses the reset synchronizers; in shift the tester holds both resets steady"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "asynchronous resets, each released through a two-flop synchronizer with an asynchronous clear in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_descriptor_queue.write_gray*", "u_descriptor_queue.read_gray*", "u_completion_queue.write_gray*", "u_completion_queue.read_gray*"]
reason = "queue pointers in Gray code, each bit through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_descriptor_queue.g_word*", "u_completion_queue.g_word*"]
reason = "queue words, copied into the head register only once the synchronized write pointer marks them full"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.gate_open*"]
reason = "CTRL.GATE_OPEN, a quasi-static level, through two flops into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_emitter.u_credits.credit_error*"]
reason = "CREDIT_ERROR, a sticky level, through two flops into the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["eco1_u_apb_credit_clear_toggle_n"]
reason = "the CREDIT_ERROR clear, a toggle of the APB domain, through two flops into the core domain, where an edge register makes one pulse per toggle"

# Metal only: the ECO layout against the rebuilt 1.0 finished layout
[frozen]
start = "build/layout/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_005_flop_clk", "spare_006_flop_clk", "spare_009_flop_pclk", "spare_011_flop_clk"]
reason = "the four spare flops that ECO1 uses leave the gated leaves that 1.0 gave them for leaves of the credit port gate (core) and of the APB access clock, so that they clock every functional cycle and arrive inside the register window; the move is a change of their clock pins' wiring alone"

# Figures of the patch, from the ECO reports: no cell added, removed or moved,
# and no more nets changed than build/eco1/layout/reports/eco1_nets.rpt
# counts from the two DEFs (22 new, 2 removed with their driver, 24 rerouted
# for the patch and 3 moved by the router)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 51

# Committed views of release 1.1, copied by make eco1-copies
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/layout/power_sources.toml"

[[rebuilt]]
committed = "views/biskra_cpe.lef"
built = "build/eco1/views/biskra_cpe/biskra_cpe.lef"

[[rebuilt]]
committed = "views/eco1/biskra_cpe_slow.lib"
built = "build/eco1/views/biskra_cpe/biskra_cpe_slow.lib"

[[rebuilt]]
committed = "views/eco1/biskra_cpe_fast.lib"
built = "build/eco1/views/biskra_cpe/biskra_cpe_fast.lib"

[[rebuilt]]
committed = "views/eco1/biskra_cpe_func.sdc"
built = "build/eco1/views/biskra_cpe/biskra_cpe_func.sdc"

[[rebuilt]]
committed = "views/eco1/biskra_cpe_shift.sdc"
built = "build/eco1/views/biskra_cpe/biskra_cpe_shift.sdc"

[[rebuilt]]
committed = "doc/eco1/scan_chains.csv"
built = "build/eco1/scan_test/scan_chains.csv"

[[rebuilt]]
committed = "doc/eco1/spare_cells.csv"
built = "build/eco1/layout/spare_cells.csv"
