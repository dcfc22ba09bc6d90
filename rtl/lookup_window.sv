// Lookup window

module lookup_window #(
  parameter int LOOKUP_CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         reset_core,
  input  logic         scan_mode,
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_start,
  input  logic         beat_end,
  input  logic [6:0]   beat_bytes,
  input  logic [33:0]  beat_fields,
  output logic         window_room_one,
  output logic         window_room_two,
  input  logic         header_valid,
  output logic [3:0]   header_context,
  output logic [33:0]  queue_fields,
  input  logic         decision_valid,
  input  logic [3:0]   decision_context,
  input  logic         decision_drop,
  input  logic [3:0]   decision_port,
  input  logic         decision_pop,
  input  logic [1:0]   decision_push_count,
  input  logic [47:0]  decision_push_entries,
  input  logic [2:0]   decision_hop_count,
  output logic         window_valid,
  input  logic         window_ready,
  output logic [511:0] window_data,
  output logic         window_start,
  output logic         window_end,
  output logic [6:0]   window_bytes,
  output logic [3:0]   window_port,
  output logic         window_pop,
  output logic [1:0]   window_push_count,
  output logic [47:0]  window_push_entries,
  output logic [2:0]   window_hop_count
);

  localparam int SLOTS = 2 * LOOKUP_CONTEXTS;
  localparam int BEAT_WIDTH = 521;
  localparam int DECISION_WIDTH = 59;
  localparam int FIELDS_WIDTH = 34;
  localparam logic [5:0] SLOT_LIMIT = 6'(SLOTS);
  localparam logic [4:0] CONTEXT_LIMIT = 5'(LOOKUP_CONTEXTS);
  localparam logic [3:0] LAST_CONTEXT = 4'(LOOKUP_CONTEXTS - 1);

  logic [BEAT_WIDTH-1:0]     beat_word;
  logic [BEAT_WIDTH-1:0]     slot_masked [SLOTS];
  logic [SLOTS-1:0]          slot_clock;
  logic [SLOTS-1:0]          write_select;
  logic [SLOTS-1:0]          read_select;
  logic [5:0]                slot_count;
  logic [5:0]                slot_need;
  logic [BEAT_WIDTH-1:0]     head_word;
  logic                      output_clock;
  logic                      output_valid;
  logic [BEAT_WIDTH-1:0]     output_word;
  logic                      output_load;
  logic                      output_leave;
  logic                      output_discard;
  logic                      output_end;
  logic [4:0]                context_count;
  logic [4:0]                context_need;
  logic                      context_free;
  logic [3:0]                head_context;
  logic [3:0]                next_context;
  logic [DECISION_WIDTH-1:0] decision_word;
  logic [DECISION_WIDTH-1:0] table_masked [LOOKUP_CONTEXTS];
  logic [LOOKUP_CONTEXTS-1:0] next_select;
  logic                      next_decided;
  logic [DECISION_WIDTH-1:0] next_decision;
  logic [LOOKUP_CONTEXTS-1:0] table_clock;
  logic [LOOKUP_CONTEXTS-1:0] decided;
  logic                      head_decided;
  logic [DECISION_WIDTH-1:0] head_decision;
  logic                      decision_for_head;
  logic                      decision_for_next;
  logic                      head_known;
  logic [DECISION_WIDTH-1:0] offered_decision;
  logic                      head_drop;
  logic [3:0]                tail_context;
  logic                      header_arrives;
  logic [LOOKUP_CONTEXTS-1:0] queue_clock;
  logic [FIELDS_WIDTH-1:0]   queue_masked [LOOKUP_CONTEXTS];

  assign beat_word = {beat_bytes, beat_end, beat_start, beat_data};
  assign decision_word = {decision_hop_count, decision_push_entries, decision_push_count, decision_pop,
                          decision_port, decision_drop};

  // Load each slot through its own clock gate
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic [BEAT_WIDTH-1:0] word;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (beat_valid & write_select[index]),
      .test_enable (scan_mode),
      .gated_clk   (slot_clock[index])
    );

    always_ff @(posedge slot_clock[index]) begin
      word <= beat_word;
    end

    assign slot_masked[index] = word & {BEAT_WIDTH{read_select[index]}};
  end

  // Step the one-hot write and read pointers
  always_ff @(posedge clk) begin
    if (reset_core) begin
      write_select <= SLOTS'(1);
    end else if (beat_valid) begin
      write_select <= {write_select[SLOTS-2:0], write_select[SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      read_select <= SLOTS'(1);
    end else if (output_load) begin
      read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      slot_count <= 6'd0;
    end else begin
      slot_count <= slot_count + {5'd0, beat_valid} - {5'd0, output_load};
    end
  end

  // Select the oldest slot
  always_comb begin
    head_word = '0;
    for (int index = 0; index < SLOTS; index++) begin
      head_word = head_word | slot_masked[index];
    end
  end

  // Hold the oldest beat in the output register
  assign output_load = (slot_count != 6'd0) & (~output_valid | output_leave);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_word <= head_word;
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= 1'b1;
    end else if (output_leave) begin
      output_valid <= 1'b0;
    end
  end

  // Store each decision in its context's entry
  for (genvar index = 0; index < LOOKUP_CONTEXTS; index++) begin : g_context
    logic [DECISION_WIDTH-1:0] word;

    clock_gate u_table_gate (
      .clk         (clk),
      .enable      (decision_valid & (decision_context == 4'(index))),
      .test_enable (scan_mode),
      .gated_clk   (table_clock[index])
    );

    always_ff @(posedge table_clock[index]) begin
      word <= decision_word;
    end

    assign next_select[index] = (next_context == 4'(index));
    assign table_masked[index] = word & {DECISION_WIDTH{next_select[index]}};

    always_ff @(posedge clk) begin
      if (reset_core) begin
        decided[index] <= 1'b0;
      end else if (context_free && head_context == 4'(index)) begin
        decided[index] <= 1'b0;
      end else if (decision_valid && decision_context == 4'(index)) begin
        decided[index] <= 1'b1;
      end
    end
  end

  // Keep the head packet's decision next to the output register
  // A decision for the head context is passed straight to the outputs in the cycle it arrives, so the header beat
  // leaves in the same cycle as its decision.
  assign next_context = (head_context == LAST_CONTEXT) ? 4'd0 : head_context + 4'd1;
  assign decision_for_head = decision_valid & (decision_context == head_context);
  assign decision_for_next = decision_valid & (decision_context == next_context);
  assign head_known = head_decided | decision_for_head;
  assign offered_decision = head_decided ? head_decision : decision_word;
  assign next_decided = |(decided & next_select);

  always_comb begin
    next_decision = '0;
    for (int index = 0; index < LOOKUP_CONTEXTS; index++) begin
      next_decision = next_decision | table_masked[index];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      head_decided <= 1'b0;
    end else if (context_free) begin
      head_decided <= next_decided | decision_for_next;
    end else if (decision_for_head) begin
      head_decided <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (context_free) begin
      if (decision_for_next) begin
        head_decision <= decision_word;
      end else begin
        head_decision <= next_decision;
      end
    end else if (decision_for_head) begin
      head_decision <= decision_word;
    end
  end

  // Offer the beat or discard it
  assign head_drop = offered_decision[0];
  assign output_end = output_word[BEAT_WIDTH-8];
  assign window_valid = output_valid & head_known & ~head_drop;
  assign output_discard = output_valid & head_known & head_drop;
  assign output_leave = output_discard | (window_valid & window_ready);
  assign context_free = output_leave & output_end;

  assign {window_bytes, window_end, window_start, window_data} = output_word;
  assign {window_hop_count, window_push_entries, window_push_count, window_pop, window_port} =
    offered_decision[DECISION_WIDTH-1:1];

  // Step the head context when a packet's last beat leaves
  always_ff @(posedge clk) begin
    if (reset_core) begin
      head_context <= 4'd0;
    end else if (context_free) begin
      head_context <= next_context;
    end
  end

  // Number the headers in the order they are presented
  always_ff @(posedge clk) begin
    if (reset_core) begin
      header_context <= 4'd0;
    end else if (header_valid) begin
      header_context <= (header_context == LAST_CONTEXT) ? 4'd0 : header_context + 4'd1;
    end
  end

  // Queue each context's header fields until its slot
  assign header_arrives = beat_valid & beat_start;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      tail_context <= 4'd0;
    end else if (header_arrives) begin
      tail_context <= (tail_context == LAST_CONTEXT) ? 4'd0 : tail_context + 4'd1;
    end
  end

  for (genvar index = 0; index < LOOKUP_CONTEXTS; index++) begin : g_queue
    logic [FIELDS_WIDTH-1:0] fields;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (header_arrives & (tail_context == 4'(index))),
      .test_enable (scan_mode),
      .gated_clk   (queue_clock[index])
    );

    always_ff @(posedge queue_clock[index]) begin
      fields <= beat_fields;
    end

    assign queue_masked[index] = fields & {FIELDS_WIDTH{header_context == 4'(index)}};
  end

  // Read the entry of the next header to present
  always_comb begin
    queue_fields = '0;
    for (int index = 0; index < LOOKUP_CONTEXTS; index++) begin
      queue_fields = queue_fields | queue_masked[index];
    end
  end

  // Count the busy slots and contexts
  always_ff @(posedge clk) begin
    if (reset_core) begin
      context_count <= 5'd0;
    end else begin
      context_count <= context_count + {4'd0, header_arrives} - {4'd0, context_free};
    end
  end

  // Report room for the beats that link_ready may still let in
  // Leaving beats are not counted, so the room is never overstated.
  assign slot_need = slot_count + {5'd0, beat_valid};
  assign context_need = context_count + {4'd0, header_arrives};
  assign window_room_one = (slot_need < SLOT_LIMIT) & (context_need < CONTEXT_LIMIT);
  assign window_room_two = (slot_need < SLOT_LIMIT - 6'd1) & (context_need < CONTEXT_LIMIT - 5'd1);

endmodule
