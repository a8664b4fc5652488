{
  "top": "sic_top",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/saturate.sv",
    "build/eco/src/rtl/carry_save_adder.sv",
    "build/eco/src/rtl/carry_save_tree.sv",
    "build/eco/src/rtl/booth_encoder.sv",
    "build/eco/src/rtl/booth_rows.sv",
    "build/eco/src/rtl/cordic_stage.sv",
    "build/eco/src/rtl/cordic_angle_stage.sv",
    "build/eco/src/rtl/cordic_rotator.sv",
    "build/eco/src/rtl/amplitude_scale.sv",
    "build/eco/src/rtl/correlation_reduce.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/phase_ramp.sv",
    "build/eco/src/rtl/replica_input.sv",
    "build/eco/src/rtl/word_align.sv",
    "build/eco/src/rtl/lane_serializer.sv",
    "build/eco/src/rtl/term_gather.sv",
    "build/eco/src/rtl/window_bank.sv",
    "build/eco/src/rtl/beam_ingest.sv",
    "build/eco/src/rtl/pass_control.sv",
    "build/eco/src/rtl/sic_beam.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_divider.sv",
    "build/eco/src/rtl/leading_zero_count.sv",
    "build/eco/src/rtl/pipelined_multiplier.sv",
    "build/eco/src/rtl/serial_divider.sv",
    "build/eco/src/rtl/loss_table.sv",
    "build/eco/src/rtl/cordic_vectoring.sv",
    "build/eco/src/rtl/joint_estimator.sv",
    "build/eco/src/rtl/descriptor_queue.sv",
    "build/eco/src/rtl/window_check.sv",
    "build/eco/src/rtl/correlation_collect.sv",
    "build/eco/src/rtl/scheduler.sv",
    "build/eco/src/rtl/replica_broadcast.sv",
    "build/eco/src/rtl/partition_stage.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/axi_lite_slave.sv",
    "build/eco/src/rtl/sic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sic_top_tb",
    "files": [
      "build/eco/src/tb/sic_tb_pkg.sv",
      "build/eco/src/tb/tb_beam_model.sv",
      "build/eco/src/tb/tb_packet_source.sv",
      "build/eco/src/tb/tb_axi_master.sv",
      "build/eco/src/tb/tb_exact_case.sv",
      "build/eco/src/tb/sic_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets +seed=2",
      "+test=descriptors +seed=3",
      "+test=backpressure +seed=5",
      "+test=replica_errors +seed=6",
      "+test=registers +seed=7 +also=beam_disable",
      "+test=core_reset +seed=8",
      "+test=axi_reset +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=depth +seed=11",
      "+test=wrap +seed=12",
      "+test=exact"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sic_top_func.sdc"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "sic_beam"
  ],
  "platform": "asap7",
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/sic_model.py",
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
