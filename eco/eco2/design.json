{
  "top": "ingress_edge",
  "files": [
    "build/ingress_edge_eco2/src/rtl/clock_gate.sv",
    "build/ingress_edge_eco2/src/rtl/sram_route.sv",
    "build/ingress_edge_eco2/src/rtl/sram_flow.sv",
    "build/ingress_edge_eco2/src/rtl/sram_stage.sv",
    "build/ingress_edge_eco2/src/rtl/clock_reset.sv",
    "build/ingress_edge_eco2/src/rtl/link_ingress.sv",
    "build/ingress_edge_eco2/src/rtl/header_parser.sv",
    "build/ingress_edge_eco2/src/rtl/lookup_window.sv",
    "build/ingress_edge_eco2/src/rtl/route_lookup.sv",
    "build/ingress_edge_eco2/src/rtl/flow_ring.sv",
    "build/ingress_edge_eco2/src/rtl/egress_select.sv",
    "build/ingress_edge_eco2/src/rtl/header_rewriter.sv",
    "build/ingress_edge_eco2/src/rtl/staging_buffer.sv",
    "build/ingress_edge_eco2/src/rtl/xbar_egress.sv",
    "build/ingress_edge_eco2/src/rtl/register_port.sv",
    "build/ingress_edge_eco2/src/rtl/ingress_edge.sv"
  ],
  "inc": [
    "build/ingress_edge_eco2/src/rtl"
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
      "build/ingress_edge_eco2/src/tb/ingress_model.sv",
      "build/ingress_edge_eco2/src/tb/xbar_model.sv",
      "build/ingress_edge_eco2/src/tb/packet_gen.sv",
      "build/ingress_edge_eco2/src/tb/register_master.sv",
      "build/ingress_edge_eco2/src/tb/ingress_edge_tb.sv"
    ],
    "inc": [
      "build/ingress_edge_eco2/src/rtl"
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
      "+test=malformed +then=adaptive",
      "+test=phases",
      "+test=scrubber",
      "+test=burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ingress_edge_eco2/src/tb/ingress_model.sv",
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
