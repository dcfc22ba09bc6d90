// Header parser

module header_parser (
  input  logic         clk,
  input  logic         reset,
  input  logic         header_valid,
  input  logic [3:0]   header_context,
  input  logic [33:0]  header_fields,
  output logic         parsed_valid,
  output logic         parsed_lookup,
  output logic         parsed_pop,
  output logic [3:0]   parsed_context,
  output logic [8:0]   parsed_destination,
  output logic [8:0]   parsed_flow,
  output logic [3:0]   parsed_pop_port,
  output logic [2:0]   parsed_pop_hop_count,
  output logic         drop_malformed
);

  logic       header_pending;
  logic [3:0] header_index;
  logic [2:0] hop_count;
  logic [8:0] destination;
  logic [8:0] flow;
  logic       top_entry_valid;
  logic [3:0] top_entry_port;
  logic       single_beat;
  logic [6:0] last_bytes;
  logic [6:0] minimum_bytes;
  logic       too_short;
  logic       malformed;

  // Capture the header fields
  always_ff @(posedge clk) begin
    if (reset) begin
      header_pending <= 1'b0;
    end else begin
      header_pending <= header_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      header_index    <= header_context;
      top_entry_port  <= header_fields[3:0];
      top_entry_valid <= header_fields[4];
      flow            <= header_fields[13:5];
      destination     <= header_fields[22:14];
      hop_count       <= header_fields[25:23];
      single_beat     <= header_fields[26];
      last_bytes      <= header_fields[33:27];
    end
  end

  // Check the hop count and the length
  assign minimum_bytes = {3'd0, hop_count, 1'b0} + 7'd6;
  assign too_short     = single_beat & (last_bytes < minimum_bytes);
  assign malformed     = (hop_count > 3'd4) | too_short | ((hop_count != 3'd0) & ~top_entry_valid);

  // Register the kind and the table addresses
  always_ff @(posedge clk) begin
    if (reset) begin
      parsed_valid   <= 1'b0;
      parsed_lookup  <= 1'b0;
      parsed_pop     <= 1'b0;
      drop_malformed <= 1'b0;
    end else begin
      parsed_valid   <= header_pending;
      parsed_lookup  <= header_pending & ~malformed & (hop_count == 3'd0);
      parsed_pop     <= header_pending & ~malformed & (hop_count != 3'd0);
      drop_malformed <= header_pending & malformed;
    end
  end

  always_ff @(posedge clk) begin
    parsed_context       <= header_index;
    parsed_destination   <= destination;
    parsed_flow          <= flow;
    parsed_pop_port      <= top_entry_port;
    parsed_pop_hop_count <= hop_count - 3'd1;
  end

endmodule
