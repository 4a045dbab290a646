{
  "top": "pawnee_ras",
  "files": [
    "rtl/pawnee_pkg.sv",
    "rtl/gf_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_codeword.sv",
    "rtl/sram_accumulator.sv",
    "rtl/sram_retire.sv",
    "rtl/sram_cursor.sv",
    "rtl/sram_log.sv",
    "rtl/rx_channel.sv",
    "rtl/rx_deskew.sv",
    "rtl/syndrome_unit.sv",
    "rtl/codeword_buffer.sv",
    "rtl/stripe_accumulator.sv",
    "rtl/patch_queue.sv",
    "rtl/bch_berlekamp.sv",
    "rtl/bch_chien.sv",
    "rtl/bch_corrector.sv",
    "rtl/rebuild_unit.sv",
    "rtl/bch_encoder.sv",
    "rtl/rewrite_unit.sv",
    "rtl/scrub_cmd_port.sv",
    "rtl/scrub_controller.sv",
    "rtl/error_log.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/stripe_lock.sv",
    "rtl/pawnee_ras.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.9412
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pawnee_ras_tb",
    "files": [
      "tb/pawnee_ras_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases/bench"
    ],
    "plusargs": [
      "+test=workload",
      "+test=correct",
      "+test=rebuild",
      "+test=zeros",
      "+test=retire",
      "+test=hostwrite",
      "+test=recovery",
      "+test=resets",
      "+test=apb",
      "+test=compare",
      "+test=drains",
      "+test=backlog"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bch.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stripe_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
