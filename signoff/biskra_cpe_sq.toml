# The square derivative of release 3.0: the module biskra_cpe of release 2.1
# in a square die of the same area. Its layout is built by make VARIANT=sq
# into build/sq, and its own views and documents stand in views/sq and doc/sq.
# The IR sources are the bump points that flow/pdn.tcl writes for this die;
# signoff/power_sources_sq.toml is a byte copy (make VARIANT=sq copies).
include = ["signoff/biskra_cpe_sq.limits.toml", "signoff/power_sources_sq.toml"]
design = "design.json"
# The timing audits of the functional mode at SS take 50 to 67 minutes on the
# three layouts, close to the sign-off's 60 minute time-out, so every time-out
# is doubled as on the compact layout.
patience = 2

[files]
synth = "build/synth/biskra_cpe.v"
def = "build/sq/layout/finish.def"
gds = "build/sq/layout/finish.gds"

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
from = ["u_apb.credit_clear_toggle*"]
reason = "the CREDIT_ERROR clear, a toggle of the APB domain, through two flops into the core domain, where an edge register makes one pulse per toggle"

# Goals of release 3.0, as those of release 2.1
# Virus power at most that of release 1.0, the per-block supply budget, on a
# virus run whose activity is no lower than release 2.0's (the locked bench's
# figures of run 033).
[[goal]]
figure = "power_mw"
max = 74.8

[[goal]]
figure = "bench_min_virus_lane_busy_pct"
min = 97.61

[[goal]]
figure = "bench_min_virus_bank_write_pct"
min = 97.62

[[goal]]
figure = "bench_min_virus_bank_read_pct"
min = 100.0

# A window grows with its stall cycles as well as with its rows, so its
# length is held as the rows on the lanes in it: 2.0's 2,051 cycles at 97.61%
# of eight lanes are 16,016 rows, less 0.8 for the rounding of the share.
[[goal]]
figure = "virus_window_rows"
value = "bench_min_virus_window_cycles * bench_min_virus_lane_busy_pct * 0.08"
min = 16015

# Committed views, copied by make VARIANT=sq copies
[[rebuilt]]
committed = "signoff/power_sources_sq.toml"
built = "build/sq/layout/power_sources.toml"

[[rebuilt]]
committed = "views/sq/biskra_cpe.lef"
built = "build/sq/views/biskra_cpe/biskra_cpe.lef"

[[rebuilt]]
committed = "views/sq/biskra_cpe_slow.lib"
built = "build/sq/views/biskra_cpe/biskra_cpe_slow.lib"

[[rebuilt]]
committed = "views/sq/biskra_cpe_fast.lib"
built = "build/sq/views/biskra_cpe/biskra_cpe_fast.lib"

[[rebuilt]]
committed = "views/sq/biskra_cpe_func.sdc"
built = "build/sq/views/biskra_cpe/biskra_cpe_func.sdc"

[[rebuilt]]
committed = "views/sq/biskra_cpe_shift.sdc"
built = "build/sq/views/biskra_cpe/biskra_cpe_shift.sdc"

[[rebuilt]]
committed = "doc/sq/scan_chains.csv"
built = "build/sq/scan_test/scan_chains.csv"

[[rebuilt]]
committed = "doc/sq/spare_cells.csv"
built = "build/sq/layout/spare_cells.csv"

# Own checks
# The clock and IR faults are patched into fixtures under tests/faults: the
# clock report is made only after the sign-off run, and the IR results are
# written by this run itself.
[[fault]]
name = "scan_link_open"
build = "python3 tests/faults/damage.py open-scan-link build/sq/layout/finish.v build/sq/layout/scan_chains.rpt --chain 7 --stage 100"
command = "tools/scan_flush.sh --out build/sq/faults/scan_flush build/sq/layout/finish.v build/sq/layout/scan_chains.rpt"
says = "scan_flush_tb: 55 passed, 1 failed"
needs = ["build/sq/layout/finish.v"]

[[fault]]
name = "reset_lost"
build = "python3 tests/faults/damage.py hold-output-flop build/sq/layout/finish.v --port line_valid"
command = "tools/reset_x.sh --out build/sq/faults/reset_x --netlist build/sq/layout/finish.v"
says = "line_valid is unknown"
needs = ["build/sq/layout/finish.v"]

[[fault]]
name = "slvt_buffers"
build = "python3 tests/faults/damage.py slvt-buffers build/sq/layout/finish.v"
command = "python3 scripts/check_vt.py --max-slvt 13095 build/sq/layout/finish.v"
says = "check_vt: FAIL SLVT share"
needs = ["build/sq/layout/finish.v"]

[[fault]]
name = "clock_skew"
patch = "tests/faults/clock_skew.patch"
command = "python3 scripts/check_clocks.py tests/faults/clock_arrivals.rpt"
says = "check_clocks: miss core_clk slow skew 33.4 ps over 30 ps"

[[fault]]
name = "ir_region_over"
patch = "tests/faults/ir_region.patch"
command = "python3 scripts/ir_map.py --run tests/faults/ir_run --def tests/faults/ir_run/die.def --png build/sq/ir_map_fault.png"
says = "ir_map: FAIL VDD regions over 16.8 mV: 1"

[[fault]]
name = "slow_view_arc"
build = "python3 tests/cases/slow_arc.py --pin line_valid --add-ps 300 build/sq/views/biskra_cpe/biskra_cpe_slow.lib build/sq/views/biskra_cpe/biskra_cpe_slow.lib"
command = "python3 scripts/check_liberty.py --config signoff/biskra_cpe_sq.toml --lef build/sq/views/biskra_cpe/biskra_cpe.lef --netlist build/sq/layout/finish.v build/sq/views/biskra_cpe/biskra_cpe_slow.lib build/sq/views/biskra_cpe/biskra_cpe_fast.lib"
says = "output line_valid misses"
needs = ["build/sq/views/biskra_cpe/biskra_cpe_slow.lib", "build/sq/views/biskra_cpe/biskra_cpe_fast.lib", "build/sq/views/biskra_cpe/biskra_cpe.lef", "build/sq/layout/finish.v"]

[[fault]]
name = "diagnosis_classes"
patch = "tests/faults/diagnosis_classes.patch"
command = "python3 tests/scan/diagnosis_demo.py --map build/sq/scan_test/scan_chains.csv --patterns build/sq/scan_test/patterns.txt --netlist build/sq/layout/finish.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --out build/sq/faults/diagnosis"
says = "diagnosis_demo: FAIL"
needs = ["build/sq/scan_test/scan_chains.csv", "build/sq/scan_test/patterns.txt", "build/sq/layout/finish.v"]

[[fault]]
name = "pin_bits_crossed"
build = "python3 tests/faults/damage.py swap-pins build/sq/layout/finish.def 'm_axi_rdata[10]' 'm_axi_rdata[11]'"
command = "python3 scripts/check_floorplan.py --layout biskra_cpe_sq --pin-order doc/sq/pin_order.csv --reference-order doc/pin_order.csv build/sq/layout/finish.def"
says = "FAIL pins: south edge: m_axi_rdata[11] out of the order of doc/pin_order.csv"
needs = ["build/sq/layout/finish.def", "build/sq/layout/floorplan.def"]

[[fault]]
name = "pin_off_order"
build = "python3 tests/faults/damage.py move-pin build/sq/layout/finish.def line_ready 2 0"
command = "python3 scripts/check_floorplan.py --layout biskra_cpe_sq --pin-order doc/sq/pin_order.csv --reference-order doc/pin_order.csv build/sq/layout/finish.def"
says = "FAIL pins: south edge: line_ready out of the order of doc/pin_order.csv"
needs = ["build/sq/layout/finish.def", "build/sq/layout/floorplan.def"]

[[fault]]
name = "line_table_west"
build = "python3 tests/faults/damage.py move-unit build/sq/layout/finish.def 'u_emitter.u_line_table.*' -100 0"
command = "python3 scripts/check_floorplan.py --layout biskra_cpe_sq --pin-order doc/sq/pin_order.csv --reference-order doc/pin_order.csv build/sq/layout/finish.def"
says = "FAIL region: line_table guide"
needs = ["build/sq/layout/finish.def", "build/sq/layout/floorplan.def"]

[[fault]]
name = "unpacker_east"
build = "python3 tests/faults/damage.py move-unit build/sq/layout/finish.def 'u_unpacker.*' 60 0"
command = "python3 scripts/check_floorplan.py --layout biskra_cpe_sq --pin-order doc/sq/pin_order.csv --reference-order doc/pin_order.csv build/sq/layout/finish.def"
says = "FAIL region: unpacker fence"
needs = ["build/sq/layout/finish.def", "build/sq/layout/floorplan.def"]

[[fault]]
name = "die_off_square"
build = "python3 tests/faults/damage.py stretch-die build/sq/layout/finish.def 1.05 1"
command = "python3 scripts/check_floorplan.py --layout biskra_cpe_sq --pin-order doc/sq/pin_order.csv --reference-order doc/pin_order.csv build/sq/layout/finish.def"
says = "FAIL outline: die 179.739 x 171.180 um, ratio 1.0500, outside 0.99 to 1.01"
needs = ["build/sq/layout/finish.def", "build/sq/layout/floorplan.def"]

[[fault]]
name = "chain_end_far"
build = "python3 tests/faults/damage.py move-inst build/sq/layout/finish.def 'u_apb.apb_prdata[31]' 0 -80"
command = "python3 scripts/check_floorplan.py --layout biskra_cpe_sq --pin-order doc/sq/pin_order.csv --reference-order doc/pin_order.csv build/sq/layout/finish.def"
says = "ends on u_apb.apb_prdata[31]$_SDFFE_PP0P_"
needs = ["build/sq/layout/finish.def", "build/sq/layout/floorplan.def"]
