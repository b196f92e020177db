{
  "top": "cde_slice",
  "files": [
    "rtl/cde_pkg.sv",
    "rtl/cde_block_control.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_cmul3.sv",
    "rtl/cde_coef_multiply.sv",
    "rtl/cde_constant_twiddle.sv",
    "rtl/cde_engine.sv",
    "rtl/cde_fft320.sv",
    "rtl/cde_ifft256.sv",
    "rtl/cde_input.sv",
    "rtl/cde_input_buffer.sv",
    "rtl/cde_output.sv",
    "rtl/cde_output_fifo.sv",
    "rtl/cde_radix2_sdf.sv",
    "rtl/cde_radix5_sdf.sv",
    "rtl/cde_regport.sv",
    "rtl/cde_regport_core.sv",
    "rtl/cde_regport_host.sv",
    "rtl/cde_reorder.sv",
    "rtl/cde_reset_sync.sv",
    "rtl/cde_saturate.sv",
    "rtl/cde_slice.sv",
    "rtl/cde_sram_rf128x64.sv",
    "rtl/cde_sram_rf32x46.sv",
    "rtl/cde_sram_rf64x64.sv",
    "rtl/cde_sram_sp256x32.sv",
    "rtl/cde_sram_sp256x64.sv",
    "rtl/cde_sync.sv",
    "rtl/cde_twiddle_rom.sv",
    "rtl/cde_twiddle_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cde_tb",
    "files": [
      "tb/cde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coef +seed=1",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=drain",
      "+test=framing +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=stale +seed=6",
      "+test=coef_change +seed=7",
      "+test=registers +seed=8",
      "+test=stress +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cde_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cde_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_in_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Frequency Domain Equalization with Minimum Complexity in Coherent Optical Transmission Systems",
      "HLS Implementation of a Flexible Resampling Filter Using Chirp-Z Transform With Overlap-Add"
    ]
  }
}
