{
  "top": "voghera_mshr",
  "files": [
    "rtl/mshr_pkg.sv",
    "rtl/mshr_alloc.sv",
    "rtl/mshr_apb_regs.sv",
    "rtl/mshr_cam.sv",
    "rtl/mshr_clock_gate.sv",
    "rtl/mshr_credit_counter.sv",
    "rtl/mshr_csr.sv",
    "rtl/mshr_encode.sv",
    "rtl/mshr_entry_table.sv",
    "rtl/mshr_fabric_if.sv",
    "rtl/mshr_fifo.sv",
    "rtl/mshr_fill_buffer.sv",
    "rtl/mshr_fill_path.sv",
    "rtl/mshr_l2_if.sv",
    "rtl/mshr_output_buffer.sv",
    "rtl/mshr_pick.sv",
    "rtl/mshr_reset_sync.sv",
    "rtl/mshr_rx_buffer.sv",
    "rtl/mshr_skid_buffer.sv",
    "rtl/mshr_snoop.sv",
    "rtl/mshr_sram_64x64.sv",
    "rtl/mshr_store_path.sv",
    "rtl/mshr_subentry.sv",
    "rtl/mshr_sync.sv",
    "rtl/mshr_victim.sv",
    "rtl/voghera_mshr.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voghera_mshr_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/bench_pkg.sv",
      "tb/fabric_model.sv",
      "tb/l2_model.sv",
      "tb/scoreboard.sv",
      "tb/voghera_mshr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shared",
      "+test=stress",
      "+test=latency,merge,fill",
      "+test=snoop,snoop_reuse,snprsp_first_half",
      "+test=registers,victim,table",
      "+test=reset_core,reset_cross,apb_release,free_pair,engine_order,txreq_after_reset,return_under_data_stream,make_invalid_victim,requests_without_data_credits,comp_beside_unexpected_data,snoop_answer_errors,entry_state_returned,crossing_fills_answer_queue,snoop_rate_with_victim_answers +seed=1",
      "+test=reset_core,reset_cross,apb_release,free_pair,engine_order,txreq_after_reset +seed=2",
      "+test=reset_core,reset_cross,apb_release,free_pair,engine_order,txreq_after_reset +seed=3",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/voghera_mshr.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "blocks/voghera_mshr/setup.tcl",
    "sdc": [
      "blocks/voghera_mshr/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}