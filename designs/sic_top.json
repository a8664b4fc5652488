{
  "top": "sic_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/saturate.sv",
    "rtl/carry_save_adder.sv",
    "rtl/carry_save_tree.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_rows.sv",
    "rtl/cordic_stage.sv",
    "rtl/cordic_angle_stage.sv",
    "rtl/cordic_rotator.sv",
    "rtl/amplitude_scale.sv",
    "rtl/correlation_reduce.sv",
    "rtl/correlator.sv",
    "rtl/phase_ramp.sv",
    "rtl/replica_input.sv",
    "rtl/word_align.sv",
    "rtl/lane_serializer.sv",
    "rtl/term_gather.sv",
    "rtl/window_bank.sv",
    "rtl/beam_ingest.sv",
    "rtl/pass_control.sv",
    "rtl/sic_beam.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_divider.sv",
    "rtl/leading_zero_count.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/serial_divider.sv",
    "rtl/loss_table.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/joint_estimator.sv",
    "rtl/descriptor_queue.sv",
    "rtl/window_check.sv",
    "rtl/correlation_collect.sv",
    "rtl/scheduler.sv",
    "rtl/replica_broadcast.sv",
    "rtl/partition_stage.sv",
    "rtl/register_file.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/sic_top.sv"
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
      "tb/sic_tb_pkg.sv",
      "tb/tb_beam_model.sv",
      "tb/tb_packet_source.sv",
      "tb/tb_axi_master.sv",
      "tb/tb_exact_case.sv",
      "tb/sic_top_tb.sv"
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
  "model": "model/sic_model.py",
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}