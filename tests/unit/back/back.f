rtl/clock_gate.sv
sim/ICGx2_ASAP7_75t_L.v
sim/fakeregfile_64x64.v
rtl/scatter_alloc.sv
rtl/scatter_window.sv
rtl/scatter.sv
rtl/crossbar.sv
rtl/stage_bank.sv
rtl/line_table.sv
rtl/credit_counters.sv
rtl/line_output.sv
rtl/emitter.sv
tests/unit/back/tb_back.sv
