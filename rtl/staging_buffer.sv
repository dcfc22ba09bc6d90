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
  input  logic          stage_end,
  input  logic [6:0]    stage_bytes,
  input  logic [3:0]    stage_port,
  input  logic [127:0]  credit_count,
  output logic [511:0]  bank0_data,
  output logic [511:0]  bank1_data,
  output logic          commit,
  output logic [3:0]    commit_port,
  output logic          commit_start,
  output logic          commit_end,
  output logic [7:0]    commit_bytes,
  output logic          commit_swap,
  output logic          commit_single,
  output logic          retire,
  output logic          link_reset_drop
);

  // Beat descriptor: port in bits 10:7, byte count of a last beat in bits 6:0 (0 on other beats)
  logic              skid_full;
  logic [511:0]      skid_data;
  logic [10:0]       skid_descriptor;

  logic [6:0]        write_pointer;
  logic [6:0]        read_pointer;
  logic [5:0]        bank0_write_row;
  logic [5:0]        bank0_read_row;
  logic [7:0]        beat_count;

  logic [63:0][10:0] bank0_descriptor;
  logic [63:0][10:0] bank1_descriptor;

  logic [10:0]       head_first;
  logic [6:0]        head_second_bytes;

  logic              sending;
  logic              discard;

  logic              write_slot;
  logic              read_slot;
  logic              room_one;
  logic              room_two;
  logic [10:0]       stage_descriptor;
  logic              skid_load;
  logic              first_write;
  logic              second_write;
  logic [1:0]        written;
  logic              bank0_write;
  logic              bank1_write;
  logic              bank0_from_skid;
  logic              bank1_from_skid;
  logic [511:0]      bank0_write_data;
  logic [511:0]      bank1_write_data;
  logic [10:0]       bank0_write_descriptor;
  logic [10:0]       bank1_write_descriptor;
  logic [6:0]        write_next;
  logic [6:0]        read_next;
  logic [5:0]        bank1_write_row;
  logic [5:0]        bank1_read_row;
  logic [10:0]       bank0_head;
  logic [10:0]       bank1_head;
  logic [3:0]        head_port;
  logic              head_single;
  logic              head_end;
  logic              head_complete;
  logic [7:0]        head_bytes;
  logic [15:0]       port_has_credit;
  logic              read_now;
  logic              skip_now;
  logic              drop_now;
  logic [1:0]        removed;
  logic              bank0_read;
  logic              bank1_read;
  logic [5:0]        bank0_address;
  logic [5:0]        bank1_address;
  logic              bank0_enable;
  logic              bank1_enable;
  logic              skid_clock;

  // Write at clk_div2 edges and read at the clk_core edges between them
  // A read then reaches the SRAM outputs one clk_core cycle before the clk_div2 edge that loads the output
  // register, and the write at that edge changes the outputs only after it, so the register never takes a beat
  // that a write has replaced.
  assign write_slot = phase[0];
  assign read_slot = ~phase[0];

  // Count the free positions
  assign room_one = ~beat_count[7];
  assign room_two = ~beat_count[7] & (beat_count[6:0] != 7'd127);

  // Take a beat into the skid register in a read cycle, or write it in a write cycle behind the skid beat
  assign stage_ready = read_slot ? ~skid_full : (skid_full ? room_two : room_one);
  assign skid_load = read_slot & stage_valid & ~skid_full;
  assign first_write = write_slot & room_one & (skid_full | stage_valid);
  assign second_write = write_slot & room_two & skid_full & stage_valid;
  assign written = {1'b0, first_write} + {1'b0, second_write};

  assign stage_descriptor = {stage_port, stage_end ? stage_bytes : 7'd0};

  // Hold the beat of a read cycle, its data through a clock gate
  always_ff @(posedge clk) begin
    if (reset_core) begin
      skid_full <= 1'b0;
    end else if (skid_load) begin
      skid_full <= 1'b1;
    end else if (first_write) begin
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
    skid_descriptor <= stage_descriptor;
  end

  // Route the beat at the write pointer to its bank and the beat behind it to the other bank
  assign bank0_write = write_pointer[0] ? second_write : first_write;
  assign bank1_write = write_pointer[0] ? first_write : second_write;
  assign bank0_from_skid = skid_full & ~write_pointer[0];
  assign bank1_from_skid = skid_full & write_pointer[0];

  assign bank0_write_data = bank0_from_skid ? skid_data : stage_data;
  assign bank1_write_data = bank1_from_skid ? skid_data : stage_data;
  assign bank0_write_descriptor = bank0_from_skid ? skid_descriptor : stage_descriptor;
  assign bank1_write_descriptor = bank1_from_skid ? skid_descriptor : stage_descriptor;

  // Take bank 1's rows from the pointers
  assign bank1_write_row = write_pointer[6:1];
  assign bank1_read_row = read_pointer[6:1];

  // Store the descriptors with their beats
  always_ff @(posedge clk) begin
    if (bank0_write) begin
      bank0_descriptor[bank0_write_row] <= bank0_write_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (bank1_write) begin
      bank1_descriptor[bank1_write_row] <= bank1_write_descriptor;
    end
  end

  // Load the head descriptors for the next read cycle, passing a beat written at the same edge
  assign bank0_head = (bank0_write & (bank0_write_row == bank0_read_row)) ? bank0_write_descriptor
                                                                           : bank0_descriptor[bank0_read_row];
  assign bank1_head = (bank1_write & (bank1_write_row == bank1_read_row)) ? bank1_write_descriptor
                                                                           : bank1_descriptor[bank1_read_row];

  always_ff @(posedge clk) begin
    if (write_slot) begin
      head_first <= read_pointer[0] ? bank1_head : bank0_head;
      head_second_bytes <= read_pointer[0] ? bank0_head[6:0] : bank1_head[6:0];
    end
  end

  // Size the head crossbar beat: the beat at the read pointer alone if it ends a packet, else two beats
  assign head_port = head_first[10:7];
  assign head_single = (head_first[6:0] != 7'd0);
  assign head_end = head_single | (head_second_bytes != 7'd0);
  assign head_complete = beat_count[7] | (beat_count[6:1] != 6'd0) | (beat_count[0] & head_single);

  always_comb begin
    if (head_single) begin
      head_bytes = {1'b0, head_first[6:0]};
    end else if (head_end) begin
      head_bytes = 8'd64 + {1'b0, head_second_bytes};
    end else begin
      head_bytes = 8'd0;
    end
  end

  // Check the head port's credit
  always_comb begin
    for (int port = 0; port < 16; port++) begin
      port_has_credit[port] = (credit_count[8*port +: 8] != 8'd0);
    end
  end

  // Commit the head crossbar beat, skip one of a cut packet, or cut the packet being sent on a link reset
  assign read_now = read_slot & head_complete & ~discard & ~reset_div2 & port_has_credit[head_port];
  assign skip_now = read_slot & head_complete & discard;
  assign drop_now = reset_div2 & sending;
  assign removed = (read_now | skip_now) ? (head_single ? 2'd1 : 2'd2) : 2'd0;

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

  // Skip the rest of a cut packet, also beats still to be written
  always_ff @(posedge clk) begin
    if (reset_core) begin
      discard <= 1'b0;
    end else if (drop_now) begin
      discard <= 1'b1;
    end else if (skip_now & head_end) begin
      discard <= 1'b0;
    end
  end

  // Move the pointers and the count
  // Bank 0 takes the next row at an odd pointer. Its rows are registered beside the pointers, to keep that
  // increment off the descriptor read and the SRAM address.
  assign write_next = write_pointer + {5'd0, written};
  assign read_next = read_pointer + {5'd0, removed};

  always_ff @(posedge clk) begin
    if (reset_core) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      bank0_write_row <= 6'd0;
      bank0_read_row <= 6'd0;
      beat_count <= 8'd0;
    end else begin
      write_pointer <= write_next;
      read_pointer <= read_next;
      bank0_write_row <= write_next[6:1] + {5'd0, write_next[0]};
      bank0_read_row <= read_next[6:1] + {5'd0, read_next[0]};
      beat_count <= beat_count + {6'd0, written} - {6'd0, removed};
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
      commit_swap <= 1'b0;
      commit_single <= 1'b0;
      retire <= 1'b0;
      link_reset_drop <= 1'b0;
    end else begin
      commit <= read_now;
      commit_port <= read_now ? head_port : 4'd0;
      commit_start <= read_now & ~sending;
      commit_end <= read_now & head_end;
      commit_bytes <= read_now ? head_bytes : 8'd0;
      commit_swap <= read_now & read_pointer[0];
      commit_single <= read_now & head_single;
      retire <= (read_now & head_end) | drop_now;
      link_reset_drop <= drop_now;
    end
  end

  // Address each bank on its own, reading only the banks that the crossbar beat holds
  assign bank0_read = read_now & (~read_pointer[0] | ~head_single);
  assign bank1_read = read_now & (read_pointer[0] | ~head_single);
  assign bank0_address = write_slot ? bank0_write_row : bank0_read_row;
  assign bank1_address = write_slot ? bank1_write_row : bank1_read_row;
  assign bank0_enable = bank0_write | bank0_read;
  assign bank1_enable = bank1_write | bank1_read;

  sram_stage u_stage_bank0_low (
    .clk         (clk),
    .test_enable (scan_mode),
    .enable      (bank0_enable),
    .write       (bank0_write),
    .address     (bank0_address),
    .write_data  (bank0_write_data[255:0]),
    .read_data   (bank0_data[255:0])
  );

  sram_stage u_stage_bank0_high (
    .clk         (clk),
    .test_enable (scan_mode),
    .enable      (bank0_enable),
    .write       (bank0_write),
    .address     (bank0_address),
    .write_data  (bank0_write_data[511:256]),
    .read_data   (bank0_data[511:256])
  );

  sram_stage u_stage_bank1_low (
    .clk         (clk),
    .test_enable (scan_mode),
    .enable      (bank1_enable),
    .write       (bank1_write),
    .address     (bank1_address),
    .write_data  (bank1_write_data[255:0]),
    .read_data   (bank1_data[255:0])
  );

  sram_stage u_stage_bank1_high (
    .clk         (clk),
    .test_enable (scan_mode),
    .enable      (bank1_enable),
    .write       (bank1_write),
    .address     (bank1_address),
    .write_data  (bank1_write_data[511:256]),
    .read_data   (bank1_data[511:256])
  );

endmodule
