// Egress selection and flow table

module egress_select #(
  parameter int LOOKUP_CONTEXTS = 11
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic [1:0]   phase,
  input  logic         parsed_valid,
  input  logic         parsed_lookup,
  input  logic         parsed_pop,
  input  logic [3:0]   parsed_context,
  input  logic [8:0]   parsed_flow,
  input  logic [3:0]   parsed_pop_port,
  input  logic [2:0]   parsed_pop_hop_count,
  input  logic [1:0]   route_valid,
  input  logic [7:0]   route_port,
  input  logic [3:0]   route_push_count,
  input  logic [95:0]  route_push_entries,
  input  logic [127:0] credit_count,
  input  logic         retire,
  input  logic         table_clear,
  input  logic [7:0]   clear_row,
  input  logic         flow_request,
  input  logic         flow_write,
  input  logic [8:0]   flow_id,
  input  logic [31:0]  flow_write_data,
  input  logic         count_request,
  output logic         flow_done,
  output logic [31:0]  flow_read_data,
  output logic         decision_valid,
  output logic [3:0]   decision_context,
  output logic         decision_drop,
  output logic [3:0]   decision_port,
  output logic         decision_pop,
  output logic [1:0]   decision_push_count,
  output logic [47:0]  decision_push_entries,
  output logic [2:0]   decision_hop_count,
  output logic         header_block,
  output logic         packet_sequenced,
  output logic         drop_no_path,
  output logic [23:0]  sequence_next,
  output logic [23:0]  retire_next
);

  // Wait limits in slots (one slot every two cycles)
  localparam int REGISTER_LIMIT = 8;
  localparam int SCRUB_LIMIT    = 512;

  // Bits 29:24 of the SRAM word are always 0 and are not held in flops
  typedef struct packed {
    logic        busy;
    logic        path;
    logic [23:0] number;
  } flow_entry_t;

  logic        slot;
  logic        request_pending;
  logic        request_write;
  logic [8:0]  request_flow;
  flow_entry_t request_entry;
  logic [3:0]  request_wait;
  logic        request_taken;
  logic [3:0]  request_wait_next;
  logic        scrub_due;
  logic        block_due;
  logic        block_raised;
  logic        count_pending;
  logic        count_taken;
  logic        count_4;
  logic        count_5;

  logic        header_valid_4;
  logic        header_lookup_4;
  logic        header_pop_4;
  logic        header_bank_4;
  logic        header_bank_5;
  logic [3:0]  header_context_4;
  logic [3:0]  header_pop_port_4;
  logic [2:0]  header_pop_hop_count_4;
  logic        header_valid_5;
  logic        header_lookup_5;
  logic        header_pop_5;
  logic [3:0]  header_context_5;
  logic [3:0]  header_pop_port_5;
  logic [2:0]  header_pop_hop_count_5;
  logic        header_busy;
  logic        header_path;

  flow_entry_t bank_merged [2];
  flow_entry_t bank_view [2];
  logic [1:0]  bank_read_5;
  logic [1:0]  bank_write_5;
  logic [1:0]  bank_scrub_5;
  logic [1:0]  bank_live;
  logic [1:0]  bank_unretired_now;
  logic [1:0]  bank_unretired_next;
  logic        retire_seen;
  logic        header_unretired_now;
  logic        header_unretired_next;
  logic        header_unretired;
  logic [1:0]  bank_scrub_clear;
  logic [1:0]  bank_scrub_overdue;
  logic [1:0]  bank_register;
  logic [1:0]  bank_header_5;
  logic [7:0]  bank_row_5 [2];
  logic [1:0]  write_valid;
  logic [7:0]  write_row [2];
  flow_entry_t write_entry [2];

  logic [7:0]  credit_path0;
  logic [7:0]  credit_path1;
  logic        credit_choice;
  logic        in_flight;
  logic        path;
  logic        no_path;
  logic        selected;
  flow_entry_t selected_entry;
  logic [1:0]  path_push_count;
  logic        sequence_taken;
  logic [8:0]  sequenced_flow;
  logic        entry_done;
  flow_entry_t entry_read_data;
  logic        count_done;
  logic [7:0]  count_value;

  assign slot = phase[0];

  // Hold a register access until its slot
  always_ff @(posedge clk) begin
    if (reset) begin
      request_pending <= 1'b0;
      request_wait    <= 4'd0;
    end else begin
      if (flow_request) begin
        request_pending <= 1'b1;
      end else if (request_taken) begin
        request_pending <= 1'b0;
      end
      request_wait <= request_wait_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flow_request) begin
      request_write <= flow_write;
      request_entry <= '{busy: flow_write_data[31], path: flow_write_data[30], number: flow_write_data[23:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (flow_request | count_request) begin
      request_flow <= flow_id;
    end
  end

  assign request_taken     = |bank_register;
  assign request_wait_next = (~request_pending | request_taken) ? 4'd0
                           : (slot ? request_wait + 4'd1 : request_wait);

  // Give each bank to one operation per slot: header, register access or scrubber
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        header;
    logic        register;
    logic        scrub;
    logic        read;
    logic [7:0]  read_row;
    logic [7:0]  scrub_row;
    logic [9:0]  scrub_wait;
    logic [9:0]  scrub_wait_next;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [31:0] sram_write_data;
    logic [31:0] read_data;
    logic        header_4;
    logic        read_4;
    logic        write_4;
    logic        scrub_4;
    logic [7:0]  row_4;
    logic        merge;
    flow_entry_t entry_5;
    logic [23:0] age_now;
    logic [23:0] age_next;
    logic        unretired_now_5;
    logic        unretired_next_5;
    logic        unretired;

    assign header   = parsed_lookup & (parsed_flow[0] == 1'(bank));
    assign register = slot & request_pending & (request_flow[0] == 1'(bank)) & ~header;
    assign scrub    = slot & ~table_clear & ~header & ~register;
    assign read     = header | register | scrub;
    assign read_row = header ? parsed_flow[8:1] : (register ? request_flow[8:1] : scrub_row);

    assign bank_register[bank] = register;

    // Visit the entries of the bank in turn
    assign scrub_wait_next = scrub ? 10'd0 : (slot & ~table_clear ? scrub_wait + 10'd1 : scrub_wait);

    always_ff @(posedge clk) begin
      if (reset) begin
        scrub_row  <= 8'd0;
        scrub_wait <= 10'd0;
      end else begin
        if (scrub) begin
          scrub_row <= scrub_row + 8'd1;
        end
        scrub_wait <= scrub_wait_next;
      end
    end

    assign bank_scrub_overdue[bank] = ~scrub & ~table_clear & (scrub_wait >= 10'(SCRUB_LIMIT - 3));

    // Read in odd cycles, write the decision register in even cycles
    assign enable          = read | write_valid[bank] | table_clear;
    assign write           = ~read & (write_valid[bank] | table_clear);
    assign address         = read ? read_row : (table_clear ? clear_row : write_row[bank]);
    assign sram_write_data = table_clear ? 32'd0
                           : {write_entry[bank].busy, write_entry[bank].path, 6'd0, write_entry[bank].number};

    sram_flow u_sram (
      .clk         (clk),
      .test_enable (scan_mode),
      .enable      (enable),
      .write       (write),
      .address     (address),
      .write_data  (sram_write_data),
      .read_data   (read_data)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        header_4 <= 1'b0;
        read_4   <= 1'b0;
        write_4  <= 1'b0;
        scrub_4  <= 1'b0;
      end else begin
        header_4 <= header;
        read_4   <= register & ~request_write;
        write_4  <= register & request_write;
        scrub_4  <= scrub;
      end
    end

    always_ff @(posedge clk) begin
      row_4 <= read_row;
    end

    // Take the previous slot's decision instead of the SRAM row on a match
    assign merge = write_valid[bank] & (write_row[bank] == row_4);

    assign bank_merged[bank] = merge ? write_entry[bank] : {read_data[31:30], read_data[23:0]};

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_header_5[bank] <= 1'b0;
        bank_read_5[bank]   <= 1'b0;
        bank_write_5[bank]  <= 1'b0;
        bank_scrub_5[bank]  <= 1'b0;
      end else begin
        bank_header_5[bank] <= header_4;
        bank_read_5[bank]   <= read_4;
        bank_write_5[bank]  <= write_4;
        bank_scrub_5[bank]  <= scrub_4;
      end
    end

    // Compare the sequence number with the retire counter as it stands now and after one more retire
    assign age_now  = bank_merged[bank].number - retire_next;
    assign age_next = bank_merged[bank].number - retire_next - 24'd1;

    assign bank_unretired_now[bank]  = ~age_now[23];
    assign bank_unretired_next[bank] = ~age_next[23];

    always_ff @(posedge clk) begin
      bank_row_5[bank] <= row_4;
      entry_5          <= bank_merged[bank];
      unretired_now_5  <= bank_unretired_now[bank];
      unretired_next_5 <= bank_unretired_next[bank];
    end

    // Judge the entry for a register read or a scrubber visit
    assign unretired              = retire_seen ? unretired_next_5 : unretired_now_5;
    assign bank_live[bank]        = entry_5.busy & unretired;
    assign bank_view[bank]        = '{busy: bank_live[bank], path: entry_5.path, number: entry_5.number};
    assign bank_scrub_clear[bank] = bank_scrub_5[bank] & entry_5.busy & ~unretired;

    // Load the decision register for the write in cycle 6
    always_ff @(posedge clk) begin
      if (reset) begin
        write_valid[bank] <= 1'b0;
      end else begin
        write_valid[bank] <= (bank_header_5[bank] & selected) | bank_write_5[bank] | bank_scrub_clear[bank];
      end
    end

    always_ff @(posedge clk) begin
      write_row[bank] <= bank_row_5[bank];
      if (bank_header_5[bank]) begin
        write_entry[bank] <= selected_entry;
      end else if (bank_write_5[bank]) begin
        write_entry[bank] <= request_entry;
      end else begin
        write_entry[bank] <= bank_view[bank];
      end
    end
  end

  // Block a header slot for an access that waited too long or an overdue scrubber
  // The blocked slot reaches cycle 3 two slots after header_block, so the block is raised two slots early
  // and not again in the slot after it.
  assign scrub_due = |bank_scrub_overdue;
  assign block_due = (request_pending & ~request_taken & (request_wait >= 4'(REGISTER_LIMIT - 2))) | scrub_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_block <= 1'b0;
      block_raised <= 1'b0;
    end else begin
      header_block <= slot & block_due & ~block_raised;
      if (slot) begin
        block_raised <= block_due & ~block_raised;
      end
    end
  end

  // Carry the header to its decision
  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid_4 <= 1'b0;
      header_valid_5 <= 1'b0;
    end else begin
      header_valid_4 <= parsed_valid;
      header_valid_5 <= header_valid_4;
    end
  end

  always_ff @(posedge clk) begin
    header_lookup_4        <= parsed_lookup;
    header_pop_4           <= parsed_pop;
    header_bank_4          <= parsed_flow[0];
    header_bank_5          <= header_bank_4;
    header_context_4       <= parsed_context;
    header_pop_port_4      <= parsed_pop_port;
    header_pop_hop_count_4 <= parsed_pop_hop_count;
    header_lookup_5        <= header_lookup_4;
    header_pop_5           <= header_pop_4;
    header_context_5       <= header_context_4;
    header_pop_port_5      <= header_pop_port_4;
    header_pop_hop_count_5 <= header_pop_hop_count_4;
    header_busy            <= header_bank_4 ? bank_merged[1].busy : bank_merged[0].busy;
    header_path            <= header_bank_4 ? bank_merged[1].path : bank_merged[0].path;
    header_unretired_now   <= header_bank_4 ? bank_unretired_now[1] : bank_unretired_now[0];
    header_unretired_next  <= header_bank_4 ? bank_unretired_next[1] : bank_unretired_next[0];
    retire_seen            <= retire;
  end

  // Compare the credit of both first hops. Path 1 wins with more credit, and on a tie when bit 0 of the flow ID
  // is set (ECO 1): the flow ID bit, held in the header's bank register, is the low bit of path 1's side of one
  // 9-bit compare, which gives (credit_path1 > credit_path0) | (credit_path1 == credit_path0 & header_bank_5).
  assign credit_path0  = credit_count[8*route_port[3:0] +: 8];
  assign credit_path1  = credit_count[8*route_port[7:4] +: 8];
  assign credit_choice = route_valid[1] & (~route_valid[0] | ({credit_path1, header_bank_5} > {credit_path0, 1'b0}));

  // Keep the last path while the flow has packets in flight
  assign header_unretired = retire_seen ? header_unretired_next : header_unretired_now;
  assign in_flight        = header_busy & route_valid[header_path] & header_unretired;
  assign path       = in_flight ? header_path : credit_choice;
  assign no_path    = header_lookup_5 & ~route_valid[0] & ~route_valid[1];
  assign selected   = header_lookup_5 & ~no_path;

  assign selected_entry.busy   = 1'b1;
  assign selected_entry.path   = path;
  assign selected_entry.number = sequence_next;

  assign path_push_count = path ? route_push_count[3:2] : route_push_count[1:0];

  // Register the decision for the lookup window
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid   <= 1'b0;
      packet_sequenced <= 1'b0;
      drop_no_path     <= 1'b0;
    end else begin
      decision_valid   <= header_valid_5;
      packet_sequenced <= sequence_taken;
      drop_no_path     <= header_valid_5 & no_path;
    end
  end

  always_ff @(posedge clk) begin
    decision_context      <= header_context_5;
    decision_drop         <= ~(selected | header_pop_5);
    decision_pop          <= header_pop_5;
    decision_port         <= header_pop_5 ? header_pop_port_5 : (path ? route_port[7:4] : route_port[3:0]);
    decision_push_count   <= header_pop_5 ? 2'd0 : path_push_count;
    decision_push_entries <= path ? route_push_entries[95:48] : route_push_entries[47:0];
    decision_hop_count    <= header_pop_5 ? header_pop_hop_count_5 : {1'b0, path_push_count};
  end

  // Number the packets and follow their retirement
  assign sequence_taken = header_valid_5 & (selected | header_pop_5);

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_next <= 24'd0;
      retire_next   <= 24'd0;
    end else begin
      if (sequence_taken) begin
        sequence_next <= sequence_next + 24'd1;
      end
      if (retire) begin
        retire_next <= retire_next + 24'd1;
      end
    end
  end

  // Keep the flow of every packet in flight for the count read
  assign sequenced_flow = {header_bank_5 ? bank_row_5[1] : bank_row_5[0], header_bank_5};

  flow_ring #(
    .LOOKUP_CONTEXTS (LOOKUP_CONTEXTS)
  ) u_flow_ring (
    .clk             (clk),
    .reset           (reset),
    .scan_mode       (scan_mode),
    .packet_taken    (sequence_taken),
    .packet_selected (header_lookup_5),
    .packet_flow     (sequenced_flow),
    .retire          (retire),
    .count_snapshot  (count_5),
    .count_flow      (request_flow),
    .count_done      (count_done),
    .count_value     (count_value)
  );

  // Take a count read into the next slot beside whatever the slot carries
  assign count_taken = slot & count_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_pending <= 1'b0;
      count_4       <= 1'b0;
      count_5       <= 1'b0;
    end else begin
      if (count_request) begin
        count_pending <= 1'b1;
      end else if (count_taken) begin
        count_pending <= 1'b0;
      end
      count_4 <= count_taken;
      count_5 <= count_4;
    end
  end

  // Return a register access in cycle 6, or a count once its scan has ended
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_done <= 1'b0;
    end else begin
      entry_done <= |(bank_read_5 | bank_write_5);
    end
  end

  always_ff @(posedge clk) begin
    if (|bank_read_5) begin
      entry_read_data <= bank_read_5[1] ? bank_view[1] : bank_view[0];
    end
  end

  assign flow_done      = entry_done | count_done;
  assign flow_read_data = count_done ? {24'd0, count_value}
                        : {entry_read_data.busy, entry_read_data.path, 6'd0, entry_read_data.number};

endmodule
