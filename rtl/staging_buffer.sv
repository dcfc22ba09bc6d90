// Staging buffer

module staging_buffer (
  input  logic          clk,
  input  logic          reset_core,
  input  logic          reset_div2,
  input  logic [1:0]    phase,
  input  logic          scan_mode,
  input  logic          stage_valid,
  output logic          stage_ready,
  input  logic [511:0]  stage_data,
  input  logic          stage_start,
  input  logic          stage_end,
  input  logic [6:0]    stage_bytes,
  input  logic [3:0]    stage_port,
  input  logic [127:0]  credit_count,
  output logic [1023:0] row_data,
  output logic          commit,
  output logic [3:0]    commit_port,
  output logic          commit_start,
  output logic          commit_end,
  output logic [7:0]    commit_bytes,
  output logic          retire,
  output logic          link_reset_drop
);

  logic            skid_full;
  logic [511:0]    skid_data;
  logic            skid_start;
  logic            skid_end;
  logic [6:0]      skid_bytes;
  logic [3:0]      skid_port;

  logic [5:0]      write_row;
  logic [5:0]      read_row;
  logic [6:0]      row_count;

  logic [63:0]     row_start;
  logic [63:0]     row_end;
  logic [63:0][7:0] row_bytes;
  logic [63:0][3:0] row_port;

  logic            head_start;
  logic            head_end;
  logic [7:0]      head_bytes;
  logic [3:0]      head_port;

  logic            sending;
  logic            discard;

  logic            write_slot;
  logic            read_slot;
  logic            row_free;
  logic            row_waiting;
  logic            pair_write;
  logic            single_write;
  logic            write_now;
  logic            skid_load;
  logic            new_end;
  logic [7:0]      new_bytes;
  logic [15:0]     port_has_credit;
  logic            read_now;
  logic            skip_now;
  logic            drop_now;
  logic            row_leaves;
  logic [5:0]      sram_address;
  logic            sram_enable;
  logic            skid_clock;

  // Write at clk_div2 edges and read at the clk_core edges between them
  // A read then reaches the SRAM outputs one clk_core cycle before the clk_div2 edge that loads the output
  // register, and the write at that edge changes the outputs only after it, so the register never takes a row
  // that a write has replaced.
  assign write_slot = phase[0];
  assign read_slot = ~phase[0];
  assign row_free = ~row_count[6];
  assign row_waiting = (row_count != 7'd0);

  // Pair the even beat in the skid register with the odd beat, or write an even last beat alone
  assign pair_write = skid_full & ~skid_end & stage_valid;
  assign single_write = skid_full & skid_end;
  assign write_now = write_slot & row_free & (pair_write | single_write);

  // Take an odd beat only when it can be written, an even beat whenever the skid register frees
  assign stage_ready = ~skid_full | (write_slot & row_free);
  assign skid_load = stage_valid & stage_ready & ~(skid_full & ~skid_end);

  // Work out the row's end and crossbar length
  assign new_end = skid_end | stage_end;

  always_comb begin
    new_bytes = 8'd0;
    if (skid_end) begin
      new_bytes = {1'b0, skid_bytes};
    end else if (stage_end) begin
      new_bytes = 8'd64 + {1'b0, stage_bytes};
    end
  end

  // Hold the even beat, its data through a clock gate
  always_ff @(posedge clk) begin
    if (reset_core) begin
      skid_full <= 1'b0;
    end else if (skid_load) begin
      skid_full <= 1'b1;
    end else if (write_now) begin
      skid_full <= 1'b0;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_mode),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= stage_data;
    skid_start <= stage_start;
    skid_end <= stage_end;
    skid_bytes <= stage_bytes;
    skid_port <= stage_port;
  end

  // Store the row's metadata
  always_ff @(posedge clk) begin
    if (write_now) begin
      row_start[write_row] <= skid_start;
      row_end[write_row] <= new_end;
      row_bytes[write_row] <= new_bytes;
      row_port[write_row] <= skid_port;
    end
  end

  // Load the head row's metadata for the next read slot, passing a row written at the same edge
  always_ff @(posedge clk) begin
    if (write_slot) begin
      if (write_now & ~row_waiting) begin
        head_start <= skid_start;
        head_end <= new_end;
        head_bytes <= new_bytes;
        head_port <= skid_port;
      end else begin
        head_start <= row_start[read_row];
        head_end <= row_end[read_row];
        head_bytes <= row_bytes[read_row];
        head_port <= row_port[read_row];
      end
    end
  end

  // Check the head port's credit
  always_comb begin
    for (int port = 0; port < 16; port++) begin
      port_has_credit[port] = (credit_count[8*port +: 8] != 8'd0);
    end
  end

  // Commit a row, skip a row of a cut packet, or cut the packet being sent on a link reset
  assign read_now = read_slot & row_waiting & ~discard & ~reset_div2 & port_has_credit[head_port];
  assign skip_now = read_slot & row_waiting & discard;
  assign drop_now = reset_div2 & sending;
  assign row_leaves = read_now | skip_now;

  // Track the packet being sent
  always_ff @(posedge clk) begin
    if (reset_core) begin
      sending <= 1'b0;
    end else if (drop_now) begin
      sending <= 1'b0;
    end else if (read_now) begin
      sending <= ~head_end;
    end
  end

  // Skip the rest of a cut packet, also rows still to be written
  always_ff @(posedge clk) begin
    if (reset_core) begin
      discard <= 1'b0;
    end else if (drop_now) begin
      discard <= 1'b1;
    end else if (skip_now & head_end) begin
      discard <= 1'b0;
    end
  end

  // Move the row pointers
  always_ff @(posedge clk) begin
    if (reset_core) begin
      write_row <= 6'd0;
      read_row <= 6'd0;
      row_count <= 7'd0;
    end else begin
      write_row <= write_row + {5'd0, write_now};
      read_row <= read_row + {5'd0, row_leaves};
      row_count <= row_count + {6'd0, write_now} - {6'd0, row_leaves};
    end
  end

  // Register the commit for the clk_div2 edge
  always_ff @(posedge clk) begin
    if (reset_core) begin
      commit <= 1'b0;
      commit_port <= 4'd0;
      commit_start <= 1'b0;
      commit_end <= 1'b0;
      commit_bytes <= 8'd0;
      retire <= 1'b0;
      link_reset_drop <= 1'b0;
    end else begin
      commit <= read_now;
      commit_port <= read_now ? head_port : 4'd0;
      commit_start <= read_now & head_start;
      commit_end <= read_now & head_end;
      commit_bytes <= read_now ? head_bytes : 8'd0;
      retire <= (read_now & head_end) | drop_now;
      link_reset_drop <= drop_now;
    end
  end

  // Address both banks together
  assign sram_address = write_slot ? write_row : read_row;
  assign sram_enable = write_now | read_now;

  sram_stage u_stage_even_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data (skid_data[255:0]),
    .read_data  (row_data[255:0])
  );

  sram_stage u_stage_even_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data (skid_data[511:256]),
    .read_data  (row_data[511:256])
  );

  sram_stage u_stage_odd_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data (stage_data[255:0]),
    .read_data  (row_data[767:512])
  );

  sram_stage u_stage_odd_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data (stage_data[511:256]),
    .read_data  (row_data[1023:768])
  );

endmodule
