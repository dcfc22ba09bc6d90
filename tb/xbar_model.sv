// Crossbar input buffer model

package xbar_model_pkg;
  import ingress_model_pkg::*;

  class crossbar_model;
    reference_model model;
    int depth[16];
    int drain_gap[16];
    int drain_wait[16];
    bit drain_random[16];
    int buffered[16];
    int credits_owed[16];
    longint credits_taken[16];
    longint beats_taken[16];
    bit [15:0] credit_out;
    bit [15:0] captured_previous;
    bit in_reset;
    bit reset_seen;
    bit active[16];
    byte unsigned assembly[16][$];
    longint first_cycle[16];
    random_source random;

    // statistics
    longint beats_total;
    longint packets_total;
    longint last_first_cycle;
    longint last_beat_cycle;
    longint first_credit_cycle;

    function new(reference_model model, random_source random);
      this.model = model;
      this.random = random;
      for (int p = 0; p < 16; p++) begin
        depth[p] = 64;
        drain_gap[p] = 0;
        drain_random[p] = 0;
      end
      in_reset = 1;
      reset_seen = 0;
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < 16; p++) begin
        buffered[p] = 0;
        credits_owed[p] = 0;
        credits_taken[p] = 0;
        beats_taken[p] = 0;
        drain_wait[p] = 0;
        active[p] = 0;
        assembly[p].delete();
        model.credit_estimate[p] = 0;
      end
      credit_out = 0;
      captured_previous = 0;
    endfunction

    // Hold a port's buffer: no beat leaves, so no credit returns
    function void hold(int port);
      drain_gap[port] = -1;
    endfunction

    function void drain(int port, int gap, bit random_gap);
      drain_gap[port] = gap;
      drain_random[port] = random_gap;
      drain_wait[port] = 0;
    endfunction

    function bit busy();
      for (int p = 0; p < 16; p++)
        if (active[p])
          return 1;
      return 0;
    endfunction

    // One clk_div2 cycle: the values launched at the edge, and the credits for the next cycle
    function bit [15:0] step(longint cycle, bit reset_n, bit core_reset, bit valid, logic [1023:0] data,
                             int port, bit start, bit finish, int bytes);
      int count;

      // follow the block's crossbar reset
      if (!reset_n) begin
        if (valid)
          fail($sformatf("xbar_valid high at cycle %0d while xbar_reset_n is low", cycle));
        if (!in_reset) begin
          $display("[%0d] crossbar input buffer reset", cycle);
          if (!core_reset)
            for (int p = 0; p < 16; p++)
              if (active[p])
                model.link_reset_cut(assembly[p], p, cycle);
        end
        in_reset = 1;
        reset_seen = 1;
        clear();
        return 16'h0;
      end
      if (in_reset) begin
        if (!reset_seen)
          return 16'h0;
        in_reset = 0;
        first_credit_cycle = cycle;
        for (int p = 0; p < 16; p++)
          credits_owed[p] = depth[p];
      end

      // A credit captured at one clk_div2 edge is counted at the next and pays for a beat loaded one edge later
      if (valid) begin
        if (beats_taken[port] + 1 > credits_taken[port] - longint'(captured_previous[port]))
          fail($sformatf("beat without credit on port %0d at cycle %0d (%0d beats, %0d credits counted)", port,
                         cycle, beats_taken[port] + 1, credits_taken[port] - longint'(captured_previous[port])));
        beats_taken[port]++;
        buffered[port]++;
        beats_total++;
        last_beat_cycle = cycle;
        if (buffered[port] > depth[port])
          fail($sformatf("crossbar buffer of port %0d overflows at cycle %0d", port, cycle));
        if (finish && (bytes < 1 || bytes > 128))
          fail($sformatf("last crossbar beat at cycle %0d has xbar_bytes %0d", cycle, bytes));
        if (!finish && bytes != 0)
          fail($sformatf("crossbar beat at cycle %0d is not the last but has xbar_bytes %0d", cycle, bytes));
        if (finish && bytes <= 64 && data[1023:512] !== '0)
          fail($sformatf("padded last crossbar beat at cycle %0d on port %0d (xbar_bytes %0d) has bits 1023:512 not 0",
                         cycle, port, bytes));
        if (start) begin
          if (active[port])
            fail($sformatf("xbar_start at cycle %0d inside a packet on port %0d", cycle, port));
          active[port] = 1;
          assembly[port].delete();
          first_cycle[port] = cycle;
          last_first_cycle = cycle;
        end
        if (!active[port]) begin
          fail($sformatf("crossbar beat at cycle %0d on port %0d without xbar_start", cycle, port));
        end else begin
          // The low half leads whichever bank the beat started in, so the bytes join in packet order
          count = finish ? bytes : 128;
          if (count > 128)
            count = 128;
          for (int i = 0; i < count; i++)
            assembly[port].push_back(data[8*i +: 8]);
          if (finish) begin
            void'(model.deliver(assembly[port], port, first_cycle[port], cycle));
            active[port] = 0;
            assembly[port].delete();
            packets_total++;
          end
        end
      end

      // credits of the last cycle were captured at this edge
      for (int p = 0; p < 16; p++)
        if (credit_out[p])
          credits_taken[p]++;
      captured_previous = credit_out;

      // drain the buffers
      for (int p = 0; p < 16; p++) begin
        if (drain_gap[p] < 0 || buffered[p] == 0)
          continue;
        if (drain_wait[p] > 0) begin
          drain_wait[p]--;
          continue;
        end
        buffered[p]--;
        credits_owed[p]++;
        drain_wait[p] = drain_random[p] ? random.range(0, drain_gap[p]) : drain_gap[p];
      end

      // return credits, one a port and cycle
      credit_out = 0;
      for (int p = 0; p < 16; p++)
        if (credits_owed[p] > 0) begin
          credit_out[p] = 1;
          credits_owed[p]--;
        end
      for (int p = 0; p < 16; p++)
        model.credit_estimate[p] = int'(credits_taken[p] + longint'(credit_out[p]) - beats_taken[p]);
      return credit_out;
    endfunction
  endclass

endpackage
