// Lookup window overflow proof

module lookup_window_overflow #(
  parameter int LOOKUP_CONTEXTS = 3
) (
  input  logic         clk,
  input  logic         reset_core,
  input  logic         link_valid,
  input  logic         link_ready,
  input  logic [511:0] beat_data,
  input  logic         beat_start,
  input  logic         beat_end,
  input  logic [6:0]   beat_bytes,
  input  logic         header_valid,
  input  logic         decision_valid,
  input  logic [3:0]   decision_context,
  input  logic         decision_drop,
  input  logic [3:0]   decision_port,
  input  logic         decision_pop,
  input  logic [1:0]   decision_push_count,
  input  logic [47:0]  decision_push_entries,
  input  logic [2:0]   decision_hop_count,
  input  logic         window_ready
);

  localparam int SLOTS = 2 * LOOKUP_CONTEXTS;
  localparam int END_BIT = 513;

  logic             beat_valid;
  logic             window_room_one;
  logic             window_room_two;
  logic             started = 1'b0;
  logic             reset_before;
  logic             ready_before;
  logic             room_before;
  logic             packet_open;
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] slot_end;
  logic [SLOTS-1:0] write_select;
  logic [SLOTS-1:0] read_select;
  logic             output_load;
  logic             output_valid;
  logic             output_end;
  logic [5:0]       slot_count;
  logic [4:0]       context_count;
  logic [5:0]       write_count;
  logic [5:0]       read_count;
  logic [5:0]       occupied_count;
  logic [5:0]       ends_waiting;
  logic [SLOTS-1:0] run_start;
  logic [SLOTS-1:0] run_end;

  lookup_window #(
    .LOOKUP_CONTEXTS (LOOKUP_CONTEXTS)
  ) u_window (
    .clk                   (clk),
    .reset_core            (reset_core),
    .scan_mode             (1'b0),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_start            (beat_start),
    .beat_end              (beat_end),
    .beat_bytes            (beat_bytes),
    .window_room_one       (window_room_one),
    .window_room_two       (window_room_two),
    .header_valid          (header_valid),
    .header_context        (),
    .decision_valid        (decision_valid),
    .decision_context      (decision_context),
    .decision_drop         (decision_drop),
    .decision_port         (decision_port),
    .decision_pop          (decision_pop),
    .decision_push_count   (decision_push_count),
    .decision_push_entries (decision_push_entries),
    .decision_hop_count    (decision_hop_count),
    .window_valid          (),
    .window_ready          (window_ready),
    .window_data           (),
    .window_start          (),
    .window_end            (),
    .window_bytes          (),
    .window_port           (),
    .window_pop            (),
    .window_push_count     (),
    .window_push_entries   (),
    .window_hop_count      ()
  );

  // Window state used by the properties
  // These are internal names of lookup_window, so the list must follow any rename there.
  assign write_select = u_window.write_select;
  assign read_select = u_window.read_select;
  assign output_load = u_window.output_load;
  assign slot_count = u_window.slot_count;
  assign context_count = u_window.context_count;
  assign output_valid = u_window.output_valid;
  assign output_end = u_window.output_end;

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot_end
    assign slot_end[index] = u_window.g_slot[index].word[END_BIT];
  end

  // Start from a core reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= reset_core;
    ready_before <= link_ready;
    room_before <= link_ready ? window_room_two : window_room_one;
  end

  always_comb begin
    if (!started) begin
      assume (reset_core);
    end
  end

  // Ingress register of link_ingress
  // The link_ingress_ready proof asserts this register and the ready assumption below on link_ingress itself.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= link_valid & link_ready;
    end
  end

  // Ready register of link_ingress
  // Only the window's share of link_ready is assumed. The queue of waiting headers and the table clear can only
  // hold it lower.
  always_comb begin
    if (!started || reset_before) begin
      assume (!link_ready);
    end
    if (link_ready) begin
      assume (room_before);
    end
  end

  // Packet framing of the link layer
  always_ff @(posedge clk) begin
    if (reset_core) begin
      packet_open <= 1'b0;
    end else if (beat_valid) begin
      packet_open <= ~beat_end;
    end
  end

  always_comb begin
    if (beat_valid) begin
      assume (beat_start == ~packet_open);
    end
  end

  // Track the slots that hold a beat not yet moved to the output register
  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (reset_core) begin
        occupied[index] <= 1'b0;
      end else if (beat_valid && write_select[index]) begin
        occupied[index] <= 1'b1;
      end else if (output_load && read_select[index]) begin
        occupied[index] <= 1'b0;
      end
    end
  end

  always_comb begin
    write_count = '0;
    read_count = '0;
    occupied_count = '0;
    ends_waiting = '0;
    for (int index = 0; index < SLOTS; index++) begin
      write_count = write_count + 6'(write_select[index]);
      read_count = read_count + 6'(read_select[index]);
      occupied_count = occupied_count + 6'(occupied[index]);
      ends_waiting = ends_waiting + 6'(occupied[index] & slot_end[index]);
    end
  end

  // Find where the run of busy slots starts and ends
  for (genvar index = 0; index < SLOTS; index++) begin : g_run
    localparam int BEFORE = (index + SLOTS - 1) % SLOTS;

    assign run_start[index] = occupied[index] & ~occupied[BEFORE];
    assign run_end[index] = ~occupied[index] & occupied[BEFORE];
  end

  // Overflow properties
  always_comb begin
    if (started) begin
      if (beat_valid) begin
        assert (!(|(write_select & occupied)));
      end
      if (beat_valid && beat_start) begin
        assert (context_count < 5'(LOOKUP_CONTEXTS));
      end
      assert (slot_count <= 6'(SLOTS));
      assert (context_count <= 5'(LOOKUP_CONTEXTS));
      // A beat that link_ready let in at the last edge is written at the end of this cycle.
      if (ready_before) begin
        assert (slot_count < 6'(SLOTS));
        assert (packet_open || context_count < 5'(LOOKUP_CONTEXTS));
      end
    end
  end

  // Reach a full window under the assumptions
  always_comb begin
    if (started) begin
      cover (beat_valid && slot_count == 6'(SLOTS - 1));
      cover (beat_valid && beat_start && context_count == 5'(LOOKUP_CONTEXTS - 1));
      cover (slot_count == 6'(SLOTS));
      cover (context_count == 5'(LOOKUP_CONTEXTS));
    end
  end

  // Strengthening invariants
  always_comb begin
    if (started) begin
      assert (write_count == 6'd1);
      assert (read_count == 6'd1);
      assert (occupied_count == slot_count);
      assert ((run_start & ~read_select) == '0);
      assert ((run_end & ~write_select) == '0);
      assert (|(read_select & occupied) == (slot_count != 6'd0));
      assert (|(write_select & occupied) == (slot_count == 6'(SLOTS)));
      if (slot_count == 6'd0 || slot_count == 6'(SLOTS)) begin
        assert (write_select == read_select);
      end
      if (output_load) begin
        assert (|(read_select & occupied));
      end
      // An open packet holds its context until its end beat leaves, and that beat is still on the link, in a slot
      // or in the output register.
      assert (6'(context_count) == 6'(packet_open) + ends_waiting + 6'(output_valid & output_end));
    end
  end

endmodule
