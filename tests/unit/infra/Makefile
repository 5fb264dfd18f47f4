# Unit benches of the reset synchronizers, the crossing queue and the APB bank
ROOT := ../../..
BUILD ?= $(ROOT)/build/rtl_infra
SEED ?= 1

VERILATOR := verilator --binary --timing --timescale 1ps/1ps --no-sched-zero-delay -Wno-LATCH -j 4
CELLS := $(ROOT)/rtl/clock_gate.sv $(ROOT)/sim/ICGx2_ASAP7_75t_L.v
SYNC := $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/sync_bit.sv $(ROOT)/rtl/sync_bus.sv
QUEUE := $(ROOT)/rtl/async_fifo.sv $(SYNC) $(CELLS)

.PHONY: all fifo apb top

all: fifo apb top

fifo:
	$(VERILATOR) --top-module async_fifo_tb -Mdir $(BUILD)/fifo -o sim async_fifo_tb.sv $(QUEUE) > $(BUILD)/fifo.build.log
	$(BUILD)/fifo/sim +verilator+seed+$(SEED) | tee $(BUILD)/fifo.log
	grep -q '^async_fifo_tb: 1 passed, 0 failed$$' $(BUILD)/fifo.log

apb:
	$(VERILATOR) --top-module apb_regs_tb -Mdir $(BUILD)/apb -o sim $(ROOT)/rtl/biskra_pkg.sv apb_regs_tb.sv $(ROOT)/rtl/apb_regs.sv $(QUEUE) > $(BUILD)/apb.build.log
	$(BUILD)/apb/sim +verilator+seed+$(SEED) | tee $(BUILD)/apb.log
	grep -q '^apb_regs_tb: 1 passed, 0 failed$$' $(BUILD)/apb.log

# The smoke run builds the whole top with the macro models, whose warnings
# belong to the lint run and do not stop it.
top:
	$(VERILATOR) -Wno-fatal --top-module top_smoke_tb -Mdir $(BUILD)/smoke -o sim $(ROOT)/rtl/biskra_pkg.sv $(filter-out %/biskra_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)) $(wildcard $(ROOT)/sim/*.v) top_smoke_tb.sv > $(BUILD)/smoke.build.log
	$(BUILD)/smoke/sim +verilator+seed+$(SEED) | tee $(BUILD)/smoke.log
	grep -q '^top_smoke_tb: 1 passed, 0 failed$$' $(BUILD)/smoke.log
