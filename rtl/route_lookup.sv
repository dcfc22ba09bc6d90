// Route table lookup

module route_lookup (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic        parsed_lookup,
  input  logic [8:0]  parsed_destination,
  output logic [1:0]  route_valid,
  output logic [7:0]  route_port,
  output logic [3:0]  route_push_count,
  output logic [95:0] route_push_entries,
  input  logic        route_request,
  input  logic        route_write,
  input  logic [10:0] route_address,
  input  logic [31:0] route_write_data,
  output logic        route_read_valid,
  output logic [31:0] route_read_data,
  input  logic        table_clear,
  input  logic [7:0]  clear_row
);

  logic        register_bank;
  logic        register_path;
  logic        register_word;
  logic [31:0] holding;
  logic [7:0]  table_row;
  logic [63:0] table_data;
  logic [63:0] read_data [2][2];
  logic        lookup_bank;
  logic        read_pending;
  logic        read_bank;
  logic        read_path;
  logic        read_word;
  logic [63:0] read_row;
  logic [63:0] path_row [2];

  assign register_bank = route_address[10];
  assign register_path = route_address[1];
  assign register_word = route_address[0];

  // Hold word 0 of a route row until word 1 writes the whole row
  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 32'd0;
    end else if (route_request & route_write & ~register_word) begin
      holding <= route_write_data;
    end
  end

  assign table_row  = table_clear ? clear_row : route_address[9:2];
  assign table_data = table_clear ? 64'd0 : {route_write_data, holding};

  // Place the four route SRAMs (path p, bank b)
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar path = 0; path < 2; path++) begin : g_path
      logic       lookup_read;
      logic       register_hit;
      logic       enable;
      logic       write;
      logic [7:0] address;

      assign lookup_read  = parsed_lookup & (parsed_destination[8] == 1'(bank));
      assign register_hit = route_request & (register_bank == 1'(bank)) & (register_path == 1'(path))
                          & (~route_write | register_word);
      assign enable       = lookup_read | register_hit | table_clear;
      assign write        = ~parsed_lookup & (table_clear | (register_hit & route_write));
      assign address      = parsed_lookup ? parsed_destination[7:0] : table_row;

      sram_route u_sram (
        .clk         (clk),
        .test_enable (scan_mode),
        .enable      (enable),
        .write       (write),
        .address     (address),
        .write_data  (table_data),
        .read_data   (read_data[path][bank])
      );
    end
  end

  // Register both paths of the looked-up bank with their first hops
  always_ff @(posedge clk) begin
    lookup_bank <= parsed_destination[8];
  end

  assign path_row[0] = lookup_bank ? read_data[0][1] : read_data[0][0];
  assign path_row[1] = lookup_bank ? read_data[1][1] : read_data[1][0];

  for (genvar path = 0; path < 2; path++) begin : g_first_hop
    logic [3:0] entry_valid;

    assign entry_valid = {path_row[path][63], path_row[path][47], path_row[path][31], path_row[path][15]};

    always_ff @(posedge clk) begin
      route_valid[path]                   <= entry_valid[0];
      route_port[4*path +: 4]             <= path_row[path][3:0];
      route_push_entries[48*path +: 48]   <= path_row[path][63:16];
      if (entry_valid[3:1] == 3'b111) begin
        route_push_count[2*path +: 2] <= 2'd3;
      end else if (entry_valid[2:1] == 2'b11) begin
        route_push_count[2*path +: 2] <= 2'd2;
      end else if (entry_valid[1]) begin
        route_push_count[2*path +: 2] <= 2'd1;
      end else begin
        route_push_count[2*path +: 2] <= 2'd0;
      end
    end
  end

  // Return a register read from the row read in the cycle before
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= route_request & ~route_write;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= register_bank;
    read_path <= register_path;
    read_word <= register_word;
  end

  assign read_row = read_data[read_path][read_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      route_read_valid <= 1'b0;
    end else begin
      route_read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      route_read_data <= read_word ? read_row[63:32] : read_row[31:0];
    end
  end

endmodule
