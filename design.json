{
  "top": "oakengates",
  "files": [
    "rtl/oakengates_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/ahb_front_end.sv",
    "rtl/ahb_slave.sv",
    "rtl/async_fifo.sv",
    "rtl/atan_cordic.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_select.sv",
    "rtl/combiner.sv",
    "rtl/dac_output.sv",
    "rtl/delay_line.sv",
    "rtl/estimator.sv",
    "rtl/host_registers.sv",
    "rtl/lsq_fit.sv",
    "rtl/oakengates.sv",
    "rtl/reciprocal_divider.sv",
    "rtl/record_ram.sv",
    "rtl/record_store.sv",
    "rtl/reset_sync.sv",
    "rtl/sine_table.sv",
    "rtl/sync_cell.sv",
    "rtl/table_ram.sv",
    "rtl/target_synth.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "clk_smp",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oakengates_tb",
    "files": [
      "tb/oakengates_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=records",
      "+test=hold",
      "+test=registers",
      "+test=targets",
      "+test=doppler",
      "+test=reset_smp",
      "+test=reset_dsp",
      "+test=reset_fab",
      "+test=reset_ahb",
      "+test=reset_fab_transfer",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/estimator.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
