{
  "top": "lassen_psr",
  "files": [
    "rtl/aes_engine.sv",
    "rtl/aes_key_step.sv",
    "rtl/aes_round.sv",
    "rtl/aes_sbox.sv",
    "rtl/ahb_slave.sv",
    "rtl/byte_aligner.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/commit_queue.sv",
    "rtl/crypto.sv",
    "rtl/error_queue.sv",
    "rtl/events.sv",
    "rtl/frame_stream.sv",
    "rtl/gf128_digit_mul.sv",
    "rtl/ghash_engine.sv",
    "rtl/ghash_packer.sv",
    "rtl/hash_index.sv",
    "rtl/header_parser.sv",
    "rtl/host_regs.sv",
    "rtl/hostif.sv",
    "rtl/image.sv",
    "rtl/ingress.sv",
    "rtl/ingress_read.sv",
    "rtl/ingress_write.sv",
    "rtl/key_store.sv",
    "rtl/lassen_psr.sv",
    "rtl/match.sv",
    "rtl/message_control.sv",
    "rtl/parser.sv",
    "rtl/payload_parser.sv",
    "rtl/pending_vector.sv",
    "rtl/priority_encoder_16.sv",
    "rtl/regfile_32x46.sv",
    "rtl/reset_sync.sv",
    "rtl/seqcheck.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sweep_timer.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_compare.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_sw",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sw_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lassen_psr_tb",
    "files": [
      "tb/models/AO22x2_ASAP7_75t_R.sv",
      "tb/models/ICGx8DC_ASAP7_75t_R.sv",
      "tb/models/INVx2_ASAP7_75t_R.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/lassen_psr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle +then=v7_layouts",
      "+test=errors +then=event_mask",
      "+test=replay +then=v1_line_rate",
      "+test=timeout +then=switch_pauses",
      "+test=hold +then=v2_error_queue",
      "+test=multi +then=v1_commit_bound",
      "+test=reset_sw +then=reset_sw_after_tag",
      "+test=reset_core +then=v1_commit_bound_256",
      "+test=reset_ahb +then=reset_mask",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7 +then=length_after_signature",
      "+test=hash +then=cut_skipped_field"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/receiver.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_frame_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "P. Maistri, P. Vanhauwaert, R. Leveugle, A Novel Double-Data-Rate AES Architecture Resistant against Fault Injection (tag-mask recomputation)"
    ]
  }
}
