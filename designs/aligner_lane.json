{
  "top": "aligner_lane",
  "files": [
    "rtl/common/aligner_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/aligner_lane.sv",
    "rtl/lane/cp_correlator.sv",
    "rtl/lane/farrow_resampler.sv",
    "rtl/lane/fft_framer.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/peak_picker.sv",
    "rtl/lane/ring_packer.sv",
    "rtl/lane/ring_unpacker.sv",
    "rtl/lane/split_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_half",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "symbol_aligner_tb",
    "files": [
      "rtl/common/clock_buffer.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/reset_synchronizer.sv",
      "rtl/common/synchronizer.sv",
      "rtl/top/ahb_regs.sv",
      "rtl/top/bank_ctrl.sv",
      "rtl/top/bank_ram.sv",
      "rtl/top/clock_divider.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/symbol_aligner.sv",
      "rtl/top/tracking_loop.sv",
      "tb/aligner_tb_pkg.sv",
      "tb/symbol_aligner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/sine_table.hex",
      "tests/cases/workload.hex",
      "tests/cases/boundary16.hex",
      "tests/cases/extended_prefix.hex",
      "tests/cases/tracking.hex",
      "tests/cases/realign_edges.hex",
      "tests/cases/zero_flat.hex",
      "tests/cases/settle.hex",
      "tests/cases/config_change.hex",
      "tests/cases/write_collide.hex",
      "tests/cases/reset_datapath.hex",
      "tests/cases/reset_ahb.hex",
      "tests/cases/reset_min.hex"
    ],
    "seconds": 38,
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload +seed=101",
      "+test=boundary16 +seed=102",
      "+test=extended_prefix +seed=103",
      "+test=tracking +seed=113",
      "+test=realign_edges +seed=105",
      "+test=zero_flat +seed=106",
      "+test=settle +seed=107",
      "+test=config_change +seed=108",
      "+test=write_collide +seed=109",
      "+test=reset_datapath +seed=110",
      "+test=reset_ahb +seed=111",
      "+test=reset_min +seed=112"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aligner.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/aligner_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}