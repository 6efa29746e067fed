{
  "top": "kva_attn",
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
    "rtl/kva_clock_gate.sv",
    "rtl/kva_exp.sv",
    "rtl/kva_fp32_add.sv",
    "rtl/kva_fp32_mul.sv",
    "rtl/kva_fp4_decode.sv",
    "rtl/kva_fp8_dot32.sv",
    "rtl/kva_fp_csa_layer.sv",
    "rtl/kva_fp_horner_step.sv",
    "rtl/kva_sincos.sv",
    "rtl/kva_sram_acc.sv",
    "rtl/kva_sram_code.sv",
    "rtl/kva_sram_coef.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "kva_attn_shift_tb",
    "files": [
      "tests/power/kva_shift_drive.sv",
      "tests/power/kva_attn_shift_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/gate/kva_attn.chains"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+chains=tests/gate/kva_attn.chains"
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
    "fakeram7_64x256",
    "fakeram7_256x34",
    "fakeregfile_32x46"
  ],
  "flow": {
    "config": "flow/kva_attn.mk",
    "sdc": [
      "constraints/kva_attn.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  }
}
