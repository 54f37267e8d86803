{
  "top": "chafer_nbr",
  "files": [
    "rtl/nbr_sync.sv",
    "rtl/nbr_reset_sync.sv",
    "rtl/nbr_clock_mux.sv",
    "rtl/nbr_clock_gate.sv",
    "rtl/nbr_sram.sv",
    "rtl/nbr_gbx_wr.sv",
    "rtl/nbr_gbx_rd.sv",
    "rtl/nbr_seq.sv",
    "rtl/nbr_reasm.sv",
    "rtl/nbr_sched.sv",
    "rtl/nbr_rdsel.sv",
    "rtl/nbr_framer.sv",
    "rtl/nbr_deframer.sv",
    "rtl/nbr_ring.sv",
    "rtl/chafer_nbr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "stka_clk",
      "period_ns": 30.3,
      "target_ns": 30.3
    },
    {
      "port": "stkb_clk",
      "period_ns": 30.3,
      "target_ns": 30.3
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "stka_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "stkb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chafer_nbr_tb",
    "files": [
      "tb/nbr_ref_model.sv",
      "tb/nbr_die_model.sv",
      "tb/nbr_channel_agent.sv",
      "tb/nbr_ring_agent.sv",
      "tb/chafer_nbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_weighted",
      "+test=stop_restart",
      "+test=stop_restart +seed=2",
      "+test=writes",
      "+test=errors",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ring",
      "+test=review",
      "+test=aborts",
      "+test=events"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/nbr_ref_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
