{
  "top": "ingress_edge",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_route.sv",
    "rtl/sram_flow.sv",
    "rtl/sram_stage.sv",
    "rtl/clock_reset.sv",
    "rtl/link_ingress.sv",
    "rtl/header_parser.sv",
    "rtl/lookup_window.sv",
    "rtl/route_lookup.sv",
    "rtl/flow_ring.sv",
    "rtl/egress_select.sv",
    "rtl/header_rewriter.sv",
    "rtl/staging_buffer.sv",
    "rtl/xbar_egress.sv",
    "rtl/register_port.sv",
    "rtl/ingress_edge.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ingress_edge_tb",
    "files": [
      "tb/ingress_model.sv",
      "tb/xbar_model.sv",
      "tb/packet_gen.sv",
      "tb/register_master.sv",
      "tb/ingress_edge_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=flows",
      "+test=credits",
      "+test=link_reset",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=malformed",
      "+test=phases",
      "+test=scrubber",
      "+test=burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ingress_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func_1250.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
