// Cisticola-FE ingress edge

`include "ingress_edge_config.svh"

module ingress_edge #(
  parameter int LOOKUP_CONTEXTS = `INGRESS_LOOKUP_CONTEXTS
) (
  input  logic          clk_core,
  input  logic          phase_zero,
  input  logic          rst_core_n,
  input  logic          rst_div2_n,
  input  logic          rst_div4_n,

  input  logic          link_valid,
  output logic          link_ready,
  input  logic [511:0]  link_data,
  input  logic          link_start,
  input  logic          link_end,
  input  logic [6:0]    link_bytes,

  output logic          xbar_valid,
  output logic [1023:0] xbar_data,
  output logic [3:0]    xbar_port,
  output logic          xbar_start,
  output logic          xbar_end,
  output logic [7:0]    xbar_bytes,
  input  logic [15:0]   xbar_credit,
  output logic          xbar_phase,
  output logic          xbar_reset_n,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_phase,

  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Clocks and resets
  logic       clk_div2;
  logic       clk_div4;
  logic [1:0] phase;
  logic       phase_taken;
  logic       phase_mismatch;
  logic       reset_request;
  logic       reset_core;
  logic       reset_div2;
  logic       reset_div4;

  // Ingress to window and parser
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_start;
  logic         beat_end;
  logic [6:0]   beat_bytes;
  logic [33:0]  beat_fields;
  logic         window_room_one;
  logic         window_room_two;
  logic         header_valid;
  logic [3:0]   header_context;
  logic [33:0]  queue_fields;
  logic [33:0]  header_fields;
  logic         header_block;
  logic         tables_ready;

  // Parser to lookup and selection
  logic       parsed_valid;
  logic       parsed_lookup;
  logic       parsed_pop;
  logic [3:0] parsed_context;
  logic [8:0] parsed_destination;
  logic [8:0] parsed_flow;
  logic [3:0] parsed_pop_port;
  logic [2:0] parsed_pop_hop_count;

  // Route rows
  logic [1:0]  route_valid;
  logic [7:0]  route_port;
  logic [3:0]  route_push_count;
  logic [95:0] route_push_entries;

  // Decisions to the window
  logic        decision_valid;
  logic [3:0]  decision_context;
  logic        decision_drop;
  logic [3:0]  decision_port;
  logic        decision_pop;
  logic [1:0]  decision_push_count;
  logic [47:0] decision_push_entries;
  logic [2:0]  decision_hop_count;

  // Window to rewriter
  logic         window_valid;
  logic         window_ready;
  logic [511:0] window_data;
  logic         window_start;
  logic         window_end;
  logic [6:0]   window_bytes;
  logic [3:0]   window_port;
  logic         window_pop;
  logic [1:0]   window_push_count;
  logic [47:0]  window_push_entries;
  logic [2:0]   window_hop_count;

  // Rewriter to staging
  logic         stage_valid;
  logic         stage_ready;
  logic [511:0] stage_data;
  logic         stage_end;
  logic [6:0]   stage_bytes;
  logic [3:0]   stage_port;

  // Staging to crossbar port
  logic [511:0]  bank0_data;
  logic [511:0]  bank1_data;
  logic          commit;
  logic [3:0]    commit_port;
  logic          commit_start;
  logic          commit_end;
  logic [7:0]    commit_bytes;
  logic          commit_swap;
  logic          commit_single;
  logic [127:0]  credit_count;
  logic          retire;
  logic          link_reset_drop;

  // Register access
  logic        route_request;
  logic        route_write;
  logic [10:0] route_address;
  logic [31:0] route_write_data;
  logic        route_read_valid;
  logic [31:0] route_read_data;
  logic        flow_request;
  logic        flow_write;
  logic [8:0]  flow_id;
  logic [31:0] flow_write_data;
  logic        count_request;
  logic        flow_done;
  logic [31:0] flow_read_data;
  logic        table_clear;
  logic [7:0]  clear_row;

  // Counters
  logic        packet_sequenced;
  logic        drop_malformed;
  logic        drop_no_path;
  logic [23:0] sequence_next;
  logic [23:0] retire_next;

  // Chains are stitched after the clock tree
  assign scan_out = 16'd0;

  clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_div2_n     (rst_div2_n),
    .rst_div4_n     (rst_div4_n),
    .phase_zero     (phase_zero),
    .scan_mode      (scan_mode),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .phase          (phase),
    .phase_taken    (phase_taken),
    .phase_mismatch (phase_mismatch),
    .reset_request  (reset_request),
    .reset_core     (reset_core),
    .reset_div2     (reset_div2),
    .reset_div4     (reset_div4)
  );

  link_ingress u_link_ingress (
    .clk               (clk_core),
    .reset_core        (reset_core),
    .reset_request     (reset_request),
    .phase             (phase),
    .link_valid        (link_valid),
    .link_ready        (link_ready),
    .link_data         (link_data),
    .link_start        (link_start),
    .link_end          (link_end),
    .link_bytes        (link_bytes),
    .tables_ready      (tables_ready),
    .header_block      (header_block),
    .window_room_one   (window_room_one),
    .window_room_two   (window_room_two),
    .queue_fields      (queue_fields),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_start        (beat_start),
    .beat_end          (beat_end),
    .beat_bytes        (beat_bytes),
    .beat_fields       (beat_fields),
    .header_valid      (header_valid),
    .header_fields     (header_fields)
  );

  lookup_window #(
    .LOOKUP_CONTEXTS (LOOKUP_CONTEXTS)
  ) u_lookup_window (
    .clk                   (clk_core),
    .reset_core            (reset_core),
    .scan_mode             (scan_mode),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_start            (beat_start),
    .beat_end              (beat_end),
    .beat_bytes            (beat_bytes),
    .beat_fields           (beat_fields),
    .window_room_one       (window_room_one),
    .window_room_two       (window_room_two),
    .header_valid          (header_valid),
    .header_context        (header_context),
    .queue_fields          (queue_fields),
    .decision_valid        (decision_valid),
    .decision_context      (decision_context),
    .decision_drop         (decision_drop),
    .decision_port         (decision_port),
    .decision_pop          (decision_pop),
    .decision_push_count   (decision_push_count),
    .decision_push_entries (decision_push_entries),
    .decision_hop_count    (decision_hop_count),
    .window_valid          (window_valid),
    .window_ready          (window_ready),
    .window_data           (window_data),
    .window_start          (window_start),
    .window_end            (window_end),
    .window_bytes          (window_bytes),
    .window_port           (window_port),
    .window_pop            (window_pop),
    .window_push_count     (window_push_count),
    .window_push_entries   (window_push_entries),
    .window_hop_count      (window_hop_count)
  );

  header_parser u_header_parser (
    .clk                  (clk_core),
    .reset                (reset_core),
    .header_valid         (header_valid),
    .header_context       (header_context),
    .header_fields        (header_fields),
    .parsed_valid         (parsed_valid),
    .parsed_lookup        (parsed_lookup),
    .parsed_pop           (parsed_pop),
    .parsed_context       (parsed_context),
    .parsed_destination   (parsed_destination),
    .parsed_flow          (parsed_flow),
    .parsed_pop_port      (parsed_pop_port),
    .parsed_pop_hop_count (parsed_pop_hop_count),
    .drop_malformed       (drop_malformed)
  );

  route_lookup u_route_lookup (
    .clk                (clk_core),
    .reset              (reset_core),
    .scan_mode          (scan_mode),
    .parsed_lookup      (parsed_lookup),
    .parsed_destination (parsed_destination),
    .route_valid        (route_valid),
    .route_port         (route_port),
    .route_push_count   (route_push_count),
    .route_push_entries (route_push_entries),
    .route_request      (route_request),
    .route_write        (route_write),
    .route_address      (route_address),
    .route_write_data   (route_write_data),
    .route_read_valid   (route_read_valid),
    .route_read_data    (route_read_data),
    .table_clear        (table_clear),
    .clear_row          (clear_row)
  );

  egress_select #(
    .LOOKUP_CONTEXTS (LOOKUP_CONTEXTS)
  ) u_egress_select (
    .clk                   (clk_core),
    .reset                 (reset_core),
    .scan_mode             (scan_mode),
    .phase                 (phase),
    .parsed_valid          (parsed_valid),
    .parsed_lookup         (parsed_lookup),
    .parsed_pop            (parsed_pop),
    .parsed_context        (parsed_context),
    .parsed_flow           (parsed_flow),
    .parsed_pop_port       (parsed_pop_port),
    .parsed_pop_hop_count  (parsed_pop_hop_count),
    .route_valid           (route_valid),
    .route_port            (route_port),
    .route_push_count      (route_push_count),
    .route_push_entries    (route_push_entries),
    .credit_count          (credit_count),
    .retire                (retire),
    .table_clear           (table_clear),
    .clear_row             (clear_row),
    .flow_request          (flow_request),
    .flow_write            (flow_write),
    .flow_id               (flow_id),
    .flow_write_data       (flow_write_data),
    .count_request         (count_request),
    .flow_done             (flow_done),
    .flow_read_data        (flow_read_data),
    .decision_valid        (decision_valid),
    .decision_context      (decision_context),
    .decision_drop         (decision_drop),
    .decision_port         (decision_port),
    .decision_pop          (decision_pop),
    .decision_push_count   (decision_push_count),
    .decision_push_entries (decision_push_entries),
    .decision_hop_count    (decision_hop_count),
    .header_block          (header_block),
    .packet_sequenced      (packet_sequenced),
    .drop_no_path          (drop_no_path),
    .sequence_next         (sequence_next),
    .retire_next           (retire_next)
  );

  register_port u_register_port (
    .clk_core         (clk_core),
    .clk_div4         (clk_div4),
    .reset_core       (reset_core),
    .reset_div4       (reset_div4),
    .reset_div2       (reset_div2),
    .phase            (phase),
    .phase_taken      (phase_taken),
    .phase_mismatch   (phase_mismatch),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_phase        (reg_phase),
    .route_request    (route_request),
    .route_write      (route_write),
    .route_address    (route_address),
    .route_write_data (route_write_data),
    .route_read_valid (route_read_valid),
    .route_read_data  (route_read_data),
    .flow_request     (flow_request),
    .flow_write       (flow_write),
    .flow_id          (flow_id),
    .flow_write_data  (flow_write_data),
    .count_request    (count_request),
    .flow_done        (flow_done),
    .flow_read_data   (flow_read_data),
    .table_clear      (table_clear),
    .clear_row        (clear_row),
    .tables_ready     (tables_ready),
    .packet_sequenced (packet_sequenced),
    .drop_malformed   (drop_malformed),
    .drop_no_path     (drop_no_path),
    .link_reset_drop  (link_reset_drop),
    .sequence_next    (sequence_next),
    .retire_next      (retire_next)
  );

  header_rewriter u_header_rewriter (
    .clk                 (clk_core),
    .reset               (reset_core),
    .scan_mode           (scan_mode),
    .window_valid        (window_valid),
    .window_ready        (window_ready),
    .window_data         (window_data),
    .window_start        (window_start),
    .window_end          (window_end),
    .window_bytes        (window_bytes),
    .window_port         (window_port),
    .window_pop          (window_pop),
    .window_push_count   (window_push_count),
    .window_push_entries (window_push_entries),
    .window_hop_count    (window_hop_count),
    .stage_valid         (stage_valid),
    .stage_ready         (stage_ready),
    .stage_data          (stage_data),
    .stage_end           (stage_end),
    .stage_bytes         (stage_bytes),
    .stage_port          (stage_port)
  );

  staging_buffer u_staging_buffer (
    .clk             (clk_core),
    .reset_core      (reset_core),
    .reset_div2      (reset_div2),
    .phase           (phase),
    .scan_mode       (scan_mode),
    .stage_valid     (stage_valid),
    .stage_ready     (stage_ready),
    .stage_data      (stage_data),
    .stage_end       (stage_end),
    .stage_bytes     (stage_bytes),
    .stage_port      (stage_port),
    .credit_count    (credit_count),
    .bank0_data      (bank0_data),
    .bank1_data      (bank1_data),
    .commit          (commit),
    .commit_port     (commit_port),
    .commit_start    (commit_start),
    .commit_end      (commit_end),
    .commit_bytes    (commit_bytes),
    .commit_swap     (commit_swap),
    .commit_single   (commit_single),
    .retire          (retire),
    .link_reset_drop (link_reset_drop)
  );

  xbar_egress u_xbar_egress (
    .clk          (clk_div2),
    .reset        (reset_div2),
    .phase        (phase),
    .bank0_data   (bank0_data),
    .bank1_data   (bank1_data),
    .commit       (commit),
    .commit_port  (commit_port),
    .commit_start (commit_start),
    .commit_end   (commit_end),
    .commit_bytes (commit_bytes),
    .commit_swap  (commit_swap),
    .commit_single (commit_single),
    .xbar_credit  (xbar_credit),
    .credit_count (credit_count),
    .xbar_valid   (xbar_valid),
    .xbar_data    (xbar_data),
    .xbar_port    (xbar_port),
    .xbar_start   (xbar_start),
    .xbar_end     (xbar_end),
    .xbar_bytes   (xbar_bytes),
    .xbar_phase   (xbar_phase),
    .xbar_reset_n (xbar_reset_n)
  );

endmodule
