{
  "top": "kva_engine",
  "files": [
    "rtl/kva_pkg.sv",
    "rtl/kva_attn.sv",
    "rtl/kva_attn_delay.sv",
    "rtl/kva_attn_fill.sv",
    "rtl/kva_attn_pass.sv",
    "rtl/kva_attn_phase.sv",
    "rtl/kva_attn_score.sv",
    "rtl/kva_attn_softmax.sv",
    "rtl/kva_attn_stationary.sv",
    "rtl/kva_attn_value.sv",
    "rtl/kva_bcast.sv",
    "rtl/kva_bf16_round.sv",
    "rtl/kva_bist_ctrl.sv",
    "rtl/kva_cdc_handshake.sv",
    "rtl/kva_clock_gate.sv",
    "rtl/kva_cmd.sv",
    "rtl/kva_collar_mux.sv",
    "rtl/kva_engine.sv",
    "rtl/kva_exp.sv",
    "rtl/kva_fetch.sv",
    "rtl/kva_fp32_add.sv",
    "rtl/kva_fp32_mul.sv",
    "rtl/kva_fp32_recip.sv",
    "rtl/kva_fp4_decode.sv",
    "rtl/kva_fp8_dot32.sv",
    "rtl/kva_fp_csa_layer.sv",
    "rtl/kva_fp_horner_step.sv",
    "rtl/kva_merge.sv",
    "rtl/kva_reset_sync.sv",
    "rtl/kva_ring_cdc.sv",
    "rtl/kva_ring_node.sv",
    "rtl/kva_sincos.sv",
    "rtl/kva_sram_acc.sv",
    "rtl/kva_sram_basis.sv",
    "rtl/kva_sram_code.sv",
    "rtl/kva_sram_coef.sv",
    "rtl/kva_sram_word.sv",
    "rtl/kva_store.sv",
    "rtl/kva_sync.sv",
    "rtl/kva_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kva_tb",
    "files": [
      "tb/kva_tb_axi_slave.sv",
      "tb/kva_tb_cmd_source.sv",
      "tb/kva_tb_result_sink.sv",
      "tb/kva_tb_ring_host.sv",
      "tb/kva_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=long",
      "+test=ooo +seed=3",
      "+test=illegal",
      "+test=loads",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=ring +sram_fault=u_st +fault_index=0,8,16,24,32-36",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_value +fault_index=1-7,9-15,17-23,25-31",
      "+test=nan_start +sram_init_nan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kva_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "Design Conductor 2.0: An agent builds a TurboQuant inference accelerator in 80 hours, section VerTQ TurboQuant/FlashAttention Chip"
    ]
  },
  "macros": [
    "kva_attn",
    "fakeram7_64x256",
    "fakeram7_256x34",
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "flow/kva_engine.mk",
    "sdc": [
      "constraints/kva_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  }
}
