// Header rewriter

module header_rewriter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         window_valid,
  output logic         window_ready,
  input  logic [511:0] window_data,
  input  logic         window_start,
  input  logic         window_end,
  input  logic [6:0]   window_bytes,
  input  logic [3:0]   window_port,
  input  logic         window_pop,
  input  logic [1:0]   window_push_count,
  input  logic [47:0]  window_push_entries,
  input  logic [2:0]   window_hop_count,
  output logic         stage_valid,
  input  logic         stage_ready,
  output logic [511:0] stage_data,
  output logic         stage_end,
  output logic [6:0]   stage_bytes,
  output logic [3:0]   stage_port
);

  // Shift select bits, one-hot
  localparam int SELECT_POP   = 0;
  localparam int SELECT_KEEP  = 1;
  localparam int SELECT_PUSH2 = 2;
  localparam int SELECT_PUSH4 = 3;
  localparam int SELECT_PUSH6 = 4;

  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_start;
  logic         beat_end;
  logic [6:0]   beat_bytes;

  logic [4:0]   packet_select;
  logic [3:0]   packet_port;
  logic [2:0]   packet_hop_count;
  logic [47:0]  packet_entries;

  logic [47:0]  residue;
  logic         flush_pending;
  logic [2:0]   flush_bytes;

  logic         advance;
  logic         pop_waits;
  logic         pop_merge;
  logic         take_flush;
  logic         take_beat;
  logic         window_accept;
  logic [6:0]   grown_bytes;
  logic [6:0]   adjusted_bytes;
  logic         need_flush;
  logic         first_beat;
  logic [4:0]   window_select;
  logic [575:0] extended;
  logic [511:0] shifted;
  logic [511:0] rewritten;
  logic         next_end;
  logic [6:0]   next_bytes;
  logic         produce;
  logic         beat_clock;
  logic         output_clock;

  // Decode the header change of a new packet
  always_comb begin
    window_select = '0;
    if (window_pop) begin
      window_select[SELECT_POP] = 1'b1;
    end else begin
      window_select[SELECT_KEEP]  = (window_push_count == 2'd0);
      window_select[SELECT_PUSH2] = (window_push_count == 2'd1);
      window_select[SELECT_PUSH4] = (window_push_count == 2'd2);
      window_select[SELECT_PUSH6] = (window_push_count == 2'd3);
    end
  end

  // Work out the length of the beat after the change
  always_comb begin
    grown_bytes = beat_bytes;
    if (packet_select[SELECT_PUSH2]) begin
      grown_bytes = beat_bytes + 7'd2;
    end
    if (packet_select[SELECT_PUSH4]) begin
      grown_bytes = beat_bytes + 7'd4;
    end
    if (packet_select[SELECT_PUSH6]) begin
      grown_bytes = beat_bytes + 7'd6;
    end
  end

  assign adjusted_bytes = packet_select[SELECT_POP] ? beat_bytes - 7'd2 : grown_bytes;

  // Compare with constants rather than the sum, to keep the sum off the path to window_ready
  assign need_flush = beat_end & ((packet_select[SELECT_PUSH2] & (beat_bytes > 7'd62))
                                | (packet_select[SELECT_PUSH4] & (beat_bytes > 7'd60))
                                | (packet_select[SELECT_PUSH6] & (beat_bytes > 7'd58)));

  // A pop needs the first two bytes of the next beat, and a next beat of at most two bytes ends the packet here
  assign pop_waits = packet_select[SELECT_POP] & ~beat_end;
  assign pop_merge = pop_waits & window_end & (window_bytes <= 7'd2);

  // Handshakes, with window_ready kept independent of window_valid
  assign advance = ~stage_valid | stage_ready;
  assign take_flush = flush_pending & advance;
  assign take_beat = ~flush_pending & beat_valid & advance & (~pop_waits | window_valid);
  assign window_ready = (~beat_valid & (~flush_pending | advance)) | (~flush_pending & beat_valid & advance & ~need_flush);
  assign window_accept = window_valid & window_ready;
  assign first_beat = beat_start & ~flush_pending;

  // Shift by -2, 0, +2, +4 or +6 bytes
  // The extended beat holds the residue in bytes 0..5, the beat in 6..69 and the next beat's first two bytes in
  // 70..71. Output byte b takes extended byte b+8 for a pop, b+6 to keep the length, and b+4, b+2 or b for a push.
  assign extended = {window_data[15:0], beat_data, residue};

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      shifted[8*index +: 8] = ({8{packet_select[SELECT_POP]}}   & extended[8*(index+8) +: 8])
                            | ({8{packet_select[SELECT_KEEP]}}  & extended[8*(index+6) +: 8])
                            | ({8{packet_select[SELECT_PUSH2]}} & extended[8*(index+4) +: 8])
                            | ({8{packet_select[SELECT_PUSH4]}} & extended[8*(index+2) +: 8])
                            | ({8{packet_select[SELECT_PUSH6]}} & extended[8*index +: 8]);
    end
  end

  // Lay the fixed header, the new hop count and the pushed entries over the first beat
  always_comb begin
    rewritten = shifted;
    if (first_beat) begin
      rewritten[47:0] = beat_data[47:0];
      rewritten[2:0] = packet_hop_count;
      if (packet_select[SELECT_PUSH2] | packet_select[SELECT_PUSH4] | packet_select[SELECT_PUSH6]) begin
        rewritten[63:48] = packet_entries[15:0];
      end
      if (packet_select[SELECT_PUSH4] | packet_select[SELECT_PUSH6]) begin
        rewritten[79:64] = packet_entries[31:16];
      end
      if (packet_select[SELECT_PUSH6]) begin
        rewritten[95:80] = packet_entries[47:32];
      end
    end
  end

  // Choose end and length of the output beat
  always_comb begin
    next_end = 1'b0;
    next_bytes = 7'd64;
    if (flush_pending) begin
      next_end = 1'b1;
      next_bytes = {4'd0, flush_bytes};
    end else if (pop_merge) begin
      next_end = 1'b1;
      next_bytes = 7'd62 + window_bytes;
    end else if (beat_end & ~need_flush) begin
      next_end = 1'b1;
      next_bytes = adjusted_bytes;
    end
  end

  // Hold the input beat
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (window_accept & ~(take_beat & pop_merge)) begin
      beat_valid <= 1'b1;
    end else if (take_beat) begin
      beat_valid <= 1'b0;
    end
  end

  // Load the beat through a clock gate, to keep the accept off a 512-bit enable
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (window_accept),
    .test_enable (scan_mode),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= window_data;
    beat_start <= window_start;
    beat_end <= window_end;
    beat_bytes <= window_bytes;
  end

  // Keep the header change of the packet
  always_ff @(posedge clk) begin
    if (window_accept & window_start) begin
      packet_select <= window_select;
      packet_port <= window_port;
      packet_hop_count <= window_hop_count;
      packet_entries <= window_push_entries;
    end
  end

  // Keep the top six bytes of each beat for the next one
  always_ff @(posedge clk) begin
    if (take_beat) begin
      residue <= beat_data[511:464];
    end
  end

  // Owe one more beat when a push runs past the last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
    end else if (take_beat & need_flush) begin
      flush_pending <= 1'b1;
    end else if (take_flush) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat & need_flush) begin
      flush_bytes <= grown_bytes[2:0];
    end
  end

  // Register the output beat, its data through a clock gate
  assign produce = take_flush | take_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= produce;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    stage_data <= rewritten;
    stage_end <= next_end;
    stage_bytes <= next_bytes;
    stage_port <= packet_port;
  end

endmodule
