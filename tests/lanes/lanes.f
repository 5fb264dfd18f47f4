sim/ICGx2_ASAP7_75t_L.v
sim/fakeram_256x64.v
sim/fakeregfile_64x64.v
rtl/biskra_pkg.sv
rtl/apb_regs.sv
rtl/async_fifo.sv
rtl/axi_read.sv
rtl/clock_gate.sv
rtl/crc32c.sv
rtl/credit_counters.sv
rtl/crossbar.sv
rtl/descriptor_unit.sv
rtl/emitter.sv
rtl/line_output.sv
rtl/line_table.sv
rtl/partition.sv
rtl/pv_ram.sv
rtl/reset_sync.sv
rtl/scatter.sv
rtl/scatter_alloc.sv
rtl/scatter_window.sv
rtl/stage_bank.sv
rtl/sync_bit.sv
rtl/sync_bus.sv
rtl/unpacker.sv
rtl/biskra_cpe.sv
tests/lanes/lanes_tb.sv
