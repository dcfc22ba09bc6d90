tb/ingress_model.sv
tb/xbar_model.sv
tb/packet_gen.sv
tb/register_master.sv
tb/ingress_edge_tb.sv
