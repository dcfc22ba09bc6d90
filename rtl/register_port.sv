// Register port

module register_port (
  input  logic        clk_core,
  input  logic        clk_div4,
  input  logic        reset_core,
  input  logic        reset_div4,
  input  logic        reset_div2,
  input  logic [1:0]  phase,
  input  logic        phase_taken,
  input  logic        phase_mismatch,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_phase,
  output logic        route_request,
  output logic        route_write,
  output logic [10:0] route_address,
  output logic [31:0] route_write_data,
  input  logic        route_read_valid,
  input  logic [31:0] route_read_data,
  output logic        flow_request,
  output logic        flow_write,
  output logic [8:0]  flow_id,
  output logic [31:0] flow_write_data,
  output logic        count_request,
  input  logic        flow_done,
  input  logic [31:0] flow_read_data,
  output logic        table_clear,
  output logic [7:0]  clear_row,
  output logic        tables_ready,
  input  logic        packet_sequenced,
  input  logic        drop_malformed,
  input  logic        drop_no_path,
  input  logic        link_reset_drop,
  input  logic [23:0] sequence_next,
  input  logic [23:0] retire_next
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ROUTE_ISSUE,
    ROUTE_WAIT,
    FLOW_WAIT,
    DONE,
    RELEASE
  } access_state_t;

  logic          request_sample;
  logic          write_sample;
  logic [15:0]   address_sample;
  logic [31:0]   data_sample;
  access_state_t state;
  logic          cancelled;
  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_data;
  logic [31:0]   result;
  logic          access_done;
  logic          route_region;
  logic          flow_region;
  logic          count_region;
  logic [31:0]   register_value;
  logic [31:0]   packet_count;
  logic [31:0]   malformed_count;
  logic [31:0]   no_path_count;
  logic [31:0]   link_reset_count;

  // Capture the request at the boundary
  always_ff @(posedge clk_div4) begin
    if (reset_div4) begin
      request_sample <= 1'b0;
    end else begin
      request_sample <= reg_req;
    end
  end

  always_ff @(posedge clk_div4) begin
    write_sample   <= reg_write;
    address_sample <= reg_addr;
    data_sample    <= reg_wdata;
  end

  // Drive the acknowledge, read data and phase
  always_ff @(posedge clk_div4) begin
    if (reset_div4) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      reg_phase <= 1'b0;
    end else begin
      reg_ack   <= access_done;
      reg_rdata <= access_done ? result : 32'd0;
      reg_phase <= ~reg_phase;
    end
  end

  // Clear all table rows after a core reset
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      table_clear  <= 1'b1;
      clear_row    <= 8'd0;
      tables_ready <= 1'b0;
    end else if (table_clear) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        table_clear  <= 1'b0;
        tables_ready <= 1'b1;
      end
    end
  end

  // Decode the address
  assign route_region = access_address[15:11] == 5'd0;
  assign flow_region  = access_address[15:9] == 7'h08;
  assign count_region = access_address[15:9] == 7'h09;

  always_comb begin
    case (access_address)
      16'h2000: register_value = {28'd0, phase_mismatch, phase_taken, reset_div2, tables_ready};
      16'h2001: register_value = packet_count;
      16'h2002: register_value = malformed_count;
      16'h2003: register_value = no_path_count;
      16'h2004: register_value = link_reset_count;
      16'h2005: register_value = {8'd0, sequence_next};
      16'h2006: register_value = {8'd0, retire_next};
      default:  register_value = 32'd0;
    endcase
  end

  // Run one access at a time in the core domain
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      state         <= IDLE;
      cancelled     <= 1'b0;
      route_request <= 1'b0;
      flow_request  <= 1'b0;
      count_request <= 1'b0;
      result        <= 32'd0;
    end else begin
      route_request <= 1'b0;
      flow_request  <= 1'b0;
      count_request <= 1'b0;
      if (reset_div4 & (state != IDLE)) begin
        cancelled <= 1'b1;
      end
      case (state)
        IDLE: begin
          cancelled <= 1'b0;
          if (request_sample & tables_ready & ~reset_div4) begin
            state  <= DECODE;
            result <= 32'd0;
          end
        end
        DECODE: begin
          if (route_region) begin
            state <= ROUTE_ISSUE;
          end else if (flow_region) begin
            state        <= FLOW_WAIT;
            flow_request <= 1'b1;
          end else if (count_region & ~access_write) begin
            state         <= FLOW_WAIT;
            count_request <= 1'b1;
          end else begin
            state <= DONE;
            if (~access_write) begin
              result <= register_value;
            end
          end
        end
        ROUTE_ISSUE: begin
          if (phase[0]) begin
            route_request <= 1'b1;
            state         <= access_write ? DONE : ROUTE_WAIT;
          end
        end
        ROUTE_WAIT: begin
          if (route_read_valid) begin
            state  <= DONE;
            result <= route_read_data;
          end
        end
        FLOW_WAIT: begin
          if (flow_done) begin
            state <= DONE;
            if (~access_write) begin
              result <= flow_read_data;
            end
          end
        end
        DONE: begin
          if (cancelled | reset_div4) begin
            state <= IDLE;
          end else if (phase == 2'd3) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (~request_sample) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the request registers with the access
  always_ff @(posedge clk_core) begin
    if (state == IDLE) begin
      access_write   <= write_sample;
      access_address <= address_sample;
      access_data    <= data_sample;
    end
  end

  // Hold the acknowledge until the clk_div4 edge that ends a phase 3 cycle
  assign access_done = (state == DONE) & ~cancelled;

  assign route_write      = access_write;
  assign route_address    = access_address[10:0];
  assign route_write_data = access_data;
  assign flow_write       = access_write;
  assign flow_id          = access_address[8:0];
  assign flow_write_data  = access_data;

  // Count packets and drops
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      packet_count     <= 32'd0;
      malformed_count  <= 32'd0;
      no_path_count    <= 32'd0;
      link_reset_count <= 32'd0;
    end else begin
      if (packet_sequenced) begin
        packet_count <= packet_count + 32'd1;
      end
      if (drop_malformed) begin
        malformed_count <= malformed_count + 32'd1;
      end
      if (drop_no_path) begin
        no_path_count <= no_path_count + 32'd1;
      end
      if (link_reset_drop) begin
        link_reset_count <= link_reset_count + 32'd1;
      end
    end
  end

endmodule
