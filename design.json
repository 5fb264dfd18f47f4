{
  "top": "biskra_cpe",
  "files": [
    "rtl/biskra_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/async_fifo.sv",
    "rtl/axi_read.sv",
    "rtl/clock_gate.sv",
    "rtl/crc32c.sv",
    "rtl/credit_counters.sv",
    "rtl/crossbar.sv",
    "rtl/descriptor_unit.sv",
    "rtl/emitter.sv",
    "rtl/line_output.sv",
    "rtl/line_table.sv",
    "rtl/partition.sv",
    "rtl/pv_ram.sv",
    "rtl/reset_sync.sv",
    "rtl/scatter.sv",
    "rtl/scatter_alloc.sv",
    "rtl/scatter_window.sv",
    "rtl/stage_bank.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_bus.sv",
    "rtl/unpacker.sv",
    "rtl/biskra_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "biskra_cpe_tb",
    "files": [
      "tb/biskra_tb_if.sv",
      "tb/biskra_tb_pkg.sv",
      "tb/biskra_cpe_tests.sv",
      "tb/biskra_cpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=uniform",
      "+test=virus",
      "+test=widths +seed=3",
      "+test=stalls +seed=4",
      "+test=skew +seed=5",
      "+test=latency",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=apb +seed=9",
      "+test=errors +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/biskra_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_uniform_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
