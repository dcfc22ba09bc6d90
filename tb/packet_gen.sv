// Packet and route generator

package packet_gen_pkg;
  import ingress_model_pkg::*;

  class link_packet;
    byte unsigned data[$];
    int gap_before;
    string label;
    expected_packet expected;
    longint accept_cycle;
    bit sent;

    function new();
      gap_before = 0;
      label = "";
      expected = null;
      accept_cycle = -1;
      sent = 0;
    endfunction
  endclass

  class packet_generator;
    random_source random;

    function new(random_source random);
      this.random = random;
    endfunction

    function void fill(ref byte unsigned data[$], int length);
      while (data.size() < length)
        data.push_back(8'(random.next()));
      while (data.size() > length)
        void'(data.pop_back());
    endfunction

    // Endpoint packet: hop count 0, looked up by destination
    function link_packet endpoint(int dest, int flow, int length);
      link_packet packet = new();
      int flags = random.range(0, 31);
      packet.data.push_back(8'(flags << 3));
      packet.data.push_back(8'(random.next()));
      packet.data.push_back(8'(dest));
      packet.data.push_back({7'(random.next()), 1'(dest >> 8)});
      packet.data.push_back(8'(flow));
      packet.data.push_back({7'(random.next()), 1'(flow >> 8)});
      fill(packet.data, length);
      packet.label = $sformatf("endpoint dest %0d flow %0d length %0d", dest, flow, length);
      return packet;
    endfunction

    // Transit packet: the top entry gives the port and is popped
    function link_packet transit(int port, int hops, int flow, int length);
      link_packet packet = new();
      logic [15:0] entry;
      int flags = random.range(0, 31);
      packet.data.push_back(8'((flags << 3) | hops));
      packet.data.push_back(8'(random.next()));
      packet.data.push_back(8'(random.next()));
      packet.data.push_back(8'(random.next()));
      packet.data.push_back(8'(flow));
      packet.data.push_back({7'(random.next()), 1'(flow >> 8)});
      for (int k = 0; k < hops; k++) begin
        entry = hop_entry(k == 0 ? port : random.range(0, 15), random.range(0, 2047));
        packet.data.push_back(entry[7:0]);
        packet.data.push_back(entry[15:8]);
      end
      fill(packet.data, length);
      packet.label = $sformatf("transit port %0d hops %0d flow %0d length %0d", port, hops, flow, length);
      return packet;
    endfunction

    // Any header bytes, for malformed cases
    function link_packet raw(byte unsigned header[$], int length, string label);
      link_packet packet = new();
      packet.data = header;
      fill(packet.data, length);
      packet.label = label;
      return packet;
    endfunction

    // Route row of one to four valid entries; the rest carry noise without the valid bit
    function logic [63:0] route(int ports[4], int count);
      logic [63:0] row;
      logic [15:0] entry;
      for (int k = 0; k < 4; k++) begin
        if (k < count)
          entry = hop_entry(ports[k], random.range(0, 2047));
        else if (k == count)
          entry = {1'b0, 15'(random.next())};
        else
          entry = 16'(random.next());
        row[16*k +: 16] = entry;
      end
      return row;
    endfunction

    function logic [63:0] route_to(int first_port, int count);
      int ports[4];
      ports[0] = first_port;
      for (int k = 1; k < 4; k++)
        ports[k] = random.range(0, 15);
      return route(ports, count);
    endfunction
  endclass

endpackage
