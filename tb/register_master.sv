// Register port access

package register_master_pkg;

  class register_access;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    int hold;
    int bound;
    bit done;
    bit acked;
    bit aborted;
    bit held_through;
    longint issue_cycle;
    longint ack_cycle;
    bit check;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
    bit check_counters;
    string label;

    function new(bit write, logic [15:0] address, logic [31:0] data);
      this.write = write;
      this.address = address;
      this.data = data;
      hold = 0;
      bound = -1;
      done = 0;
      acked = 0;
      aborted = 0;
      held_through = 0;
      check = 0;
      check_counters = 0;
      issue_cycle = -1;
      ack_cycle = -1;
      label = "";
    endfunction

    function void expect_bits(logic [31:0] value, logic [31:0] mask);
      check = 1;
      expect_value = value;
      expect_mask = mask;
    endfunction

    function int latency();
      return int'((ack_cycle - issue_cycle) / 4);
    endfunction

    function string describe();
      string kind;
      string value;
      kind = "read";
      value = "";
      if (write) begin
        kind = "write";
        value = $sformatf(" = 0x%08x", data);
      end
      return $sformatf("%s 0x%04x%s", kind, address, value);
    endfunction
  endclass

endpackage
