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
  input  logic [33:0]  queue_fields,
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_start,
  output logic         beat_end,
  output logic [6:0]   beat_bytes,
  output logic [33:0]  beat_fields,
  output logic         header_valid,
  output logic [33:0]  header_fields
);

  logic       block_slot;
  logic       slot_open;
  logic       beat_header;
  logic [4:0] waiting_count;
  logic       header_waiting;
  logic       present_queue;
  logic       present_beat;
  logic       enqueue;
  logic       window_room;
  logic       ready_next;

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

  // Gather the fields that the parser reads, for the header queue
  assign beat_fields = {beat_bytes, beat_end, beat_data[2:0], beat_data[24:16], beat_data[40:32], beat_data[63],
                        beat_data[51:48]};

  // Register the slot request of the lookup pipeline
  always_ff @(posedge clk) begin
    if (reset_core) begin
      block_slot <= 1'b0;
    end else begin
      block_slot <= header_block;
    end
  end

  // Present the oldest waiting header in an open slot, or the new one straight from the beat register
  assign slot_open = phase[0] & ~block_slot;
  assign beat_header = beat_valid & beat_start;
  assign header_waiting = (waiting_count != 5'd0);
  assign present_queue = slot_open & header_waiting;
  assign present_beat = slot_open & ~header_waiting & beat_header;
  assign header_valid = present_queue | present_beat;
  assign header_fields = header_waiting ? queue_fields : beat_fields;

  // Count the headers in the queue that wait for a slot
  assign enqueue = beat_header & ~present_beat;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      waiting_count <= 5'd0;
    end else begin
      waiting_count <= waiting_count + {4'd0, enqueue} - {4'd0, present_queue};
    end
  end

  // Decide link_ready for the next cycle
  // The beat arriving now is not seen yet, so it is counted as a window entry. A blocked slot holds link_ready low
  // in that slot and the cycle after it, which gives the slot back to the link at once.
  assign window_room = link_ready ? window_room_two : window_room_one;
  assign ready_next = tables_ready & window_room & ~header_block & ~block_slot;

  // Drop link_ready on the boundary sample of the reset, so that no beat is taken once reset_core is asserted
  always_ff @(posedge clk) begin
    if (reset_core | reset_request) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= ready_next;
    end
  end

endmodule
