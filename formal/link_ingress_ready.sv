// Link ingress ready proof

module link_ingress_ready (
  input  logic         clk,
  input  logic         reset_core,
  input  logic         reset_request,
  input  logic [1:0]   phase,
  input  logic         link_valid,
  input  logic [511:0] link_data,
  input  logic         link_start,
  input  logic         link_end,
  input  logic [6:0]   link_bytes,
  input  logic         tables_ready,
  input  logic         header_block,
  input  logic         window_room_one,
  input  logic         window_room_two
);

  logic started = 1'b0;
  logic reset_before;
  logic taken_before;
  logic room_before;
  logic start_before;
  logic end_before;
  logic link_ready;
  logic beat_valid;
  logic beat_start;
  logic beat_end;

  link_ingress u_link_ingress (
    .clk               (clk),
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
    .queue_fields      (34'd0),
    .beat_valid        (beat_valid),
    .beat_data         (),
    .beat_start        (beat_start),
    .beat_end          (beat_end),
    .beat_bytes        (),
    .beat_fields       (),
    .header_valid      (),
    .header_fields     ()
  );

  // Start from a core reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= reset_core;
    taken_before <= link_valid & link_ready;
    room_before <= link_ready ? window_room_two : window_room_one;
    start_before <= link_start;
    end_before <= link_end;
  end

  always_comb begin
    if (!started) begin
      assume (reset_core);
    end
  end

  // Ready and ingress register as the window proof assumes them
  always_comb begin
    if (started) begin
      if (reset_before) begin
        assert (!link_ready);
        assert (!beat_valid);
      end else begin
        assert (beat_valid == taken_before);
      end
      if (link_ready) begin
        assert (room_before);
      end
      assert (beat_start == start_before);
      assert (beat_end == end_before);
    end
  end

endmodule
