{
  "top": "ring_stop",
  "files": [
    "rtl/ring_pkg.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_sync.sv",
    "rtl/mem_rf_128x64.sv",
    "rtl/mem_sp_256x32.sv",
    "rtl/mem_sp_64x256.sv",
    "rtl/ring_hop_order_list.sv",
    "rtl/ring_hop.sv",
    "rtl/ring_egress_alloc.sv",
    "rtl/ring_egress_bank.sv",
    "rtl/ring_egress_links.sv",
    "rtl/ring_egress_sched.sv",
    "rtl/ring_egress_tx.sv",
    "rtl/ring_egress.sv",
    "rtl/ring_ingress_rx.sv",
    "rtl/ring_ingress_group.sv",
    "rtl/ring_ingress_queue.sv",
    "rtl/ring_ingress.sv",
    "rtl/ring_stop_ctrl.sv",
    "rtl/ring_stop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ring_top_tb",
    "files": [
      "rtl/cell_clock_mux.sv",
      "rtl/cell_reset_sync.sv",
      "rtl/ring_wrap_west.sv",
      "rtl/ring_wrap_east.sv",
      "rtl/ring_cfg_parser.sv",
      "rtl/ring_cfg_response_queue.sv",
      "rtl/ring_cfg_top_regs.sv",
      "rtl/ring_cfg_injector.sv",
      "rtl/ring_pll_ctrl.sv",
      "rtl/ring_clock_root.sv",
      "rtl/ring_reset_dist.sv",
      "rtl/ring_top.sv",
      "tb/ring_ref_model.sv",
      "tb/ring_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_stop0",
    "plusargs": [
      {
        "name": "test=workload",
        "plusargs": "+test=workload +period_ns=8"
      },
      {
        "name": "test=latency",
        "plusargs": "+test=latency +period_ns=8"
      },
      {
        "name": "test=reset",
        "plusargs": "+test=reset +period_ns=8"
      },
      {
        "name": "test=stalls",
        "plusargs": "+test=stalls +period_ns=8"
      },
      {
        "name": "test=config",
        "plusargs": "+test=config +period_ns=8"
      },
      {
        "name": "test=burst",
        "plusargs": "+test=burst +period_ns=8"
      },
      {
        "name": "test=pause",
        "plusargs": "+test=pause +period_ns=8"
      },
      {
        "name": "test=refuse",
        "plusargs": "+test=refuse +period_ns=8"
      },
      {
        "name": "test=token",
        "plusargs": "+test=token +period_ns=8"
      },
      {
        "name": "test=malformed",
        "plusargs": "+test=malformed +period_ns=8"
      }
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ring_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ring_stop/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Analysis of a Scalable Terabit Multicast Switch",
      "The Omega Switch: a High-Speed ATM Switch for Multicast and Unicast"
    ]
  }
}
