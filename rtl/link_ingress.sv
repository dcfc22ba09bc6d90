// Link ingress port

module link_ingress (
  input  logic         clk,
  input  logic         reset_core,
  input  logic         reset_request,
  input  logic [1:0]   phase,
  input  logic         link_valid,
  output logic         link_ready,
  input  logic [511:0] link_data,
  input  logic         link_start,
  input  logic         link_end,
  input  logic [6:0]   link_bytes,
  input  logic         tables_ready,
  input  logic         header_block,
  input  logic         window_room_one,
  input  logic         window_room_two,
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_start,
  output logic         beat_end,
  output logic [6:0]   beat_bytes,
  output logic         header_valid,
  output logic [111:0] header_bytes,
  output logic         header_end,
  output logic [6:0]   header_last_bytes
);

  logic         block_slot;
  logic         slot_open;
  logic         beat_header;
  logic [119:0] beat_summary;
  logic [1:0]   pending_count;
  logic [119:0] pending_first;
  logic [119:0] pending_second;
  logic         present_pending;
  logic         present_beat;
  logic         enqueue;
  logic [1:0]   pending_next;
  logic [1:0]   pending_after_present;
  logic [2:0]   waiting;
  logic         next_slot_open;
  logic         pending_room;
  logic         window_room;
  logic         ready_next;

  // Register the link beat
  always_ff @(posedge clk) begin
    beat_data <= link_data;
    beat_start <= link_start;
    beat_end <= link_end;
    beat_bytes <= link_bytes;
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= link_valid & link_ready;
    end
  end

  // Register the slot request of the lookup pipeline
  always_ff @(posedge clk) begin
    if (reset_core) begin
      block_slot <= 1'b0;
    end else begin
      block_slot <= header_block;
    end
  end

  // Pick the header for this slot
  assign slot_open = phase[0] & ~block_slot;
  assign beat_header = beat_valid & beat_start;
  assign beat_summary = {beat_bytes, beat_end, beat_data[111:0]};
  assign present_pending = slot_open & (pending_count != 2'd0);
  assign present_beat = slot_open & (pending_count == 2'd0) & beat_header;
  assign header_valid = present_pending | present_beat;

  always_comb begin
    if (pending_count != 2'd0) begin
      {header_last_bytes, header_end, header_bytes} = pending_first;
    end else begin
      {header_last_bytes, header_end, header_bytes} = beat_summary;
    end
  end

  // Queue a header that missed its slot
  assign enqueue = beat_header & ~present_beat;
  assign pending_after_present = pending_count - {1'b0, present_pending};
  assign pending_next = pending_after_present + {1'b0, enqueue};

  always_ff @(posedge clk) begin
    if (reset_core) begin
      pending_count <= 2'd0;
    end else begin
      pending_count <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (present_pending || pending_count == 2'd0) begin
      if (pending_count == 2'd2) begin
        pending_first <= pending_second;
      end else begin
        pending_first <= beat_summary;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue && pending_after_present == 2'd1) begin
      pending_second <= beat_summary;
    end
  end

  // Decide link_ready for the next cycle
  // The beat arriving now is not seen yet, so it is counted as a header and as a window entry. Two waiting
  // headers are allowed only when the next cycle is an open header slot, which keeps the queue within two.
  assign waiting = {1'b0, pending_next} + {2'b00, link_ready};
  assign next_slot_open = ~phase[0] & ~header_block;
  assign pending_room = (waiting <= 3'd1) | ((waiting == 3'd2) & next_slot_open);
  assign window_room = link_ready ? window_room_two : window_room_one;
  assign ready_next = tables_ready & pending_room & window_room;

  // Drop link_ready on the boundary sample of the reset, so that no beat is taken once reset_core is asserted
  always_ff @(posedge clk) begin
    if (reset_core | reset_request) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= ready_next;
    end
  end

endmodule
