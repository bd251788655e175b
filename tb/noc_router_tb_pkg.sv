// Link neighbours of the router testbench
package noc_router_tb_pkg;
  import noc_pkg::*;
  import noc_model_pkg::*;

  // One link or memory neighbour: sends into a router input with credits, and receives from
  // the router output beside it as a buffer of its own depth
  class noc_router_link;
    localparam int UP_DELAY = 16;
    localparam int DOWN_GRACE = 8;

    int port;
    string name;
    noc_router_model model;
    int send_depth;
    int receive_depth;

    // Controls set by the test
    int gap_percent = 0;
    int drain_percent = 100;
    bit hold_credits;
    bit interleave = 1;
    int stop_after[NUM_VCS];

    // Pins driven next
    bit rx_valid;
    flit_t rx_flit;
    logic [NUM_VCS-1:0] tx_credit;
    bit tx_up;

    // Send side
    noc_packet queue[NUM_VCS][$];
    int sent[NUM_VCS];
    int cut_at[NUM_VCS];
    int credits[NUM_VCS];
    bit router_up_before;
    int last_vc;
    longint flits_sent;
    longint credits_seen;
    longint head_cycle;

    // Receive side
    int occupancy[NUM_VCS];
    int cycles_up;
    int cycles_down;
    bit in_reset = 1'b1;
    longint flits_received;
    longint last_arrival_cycle;
    longint cycle;

    function new(int port, string name, int receive_depth, noc_router_model model);
      this.port = port;
      this.name = name;
      this.receive_depth = receive_depth;
      this.model = model;
      send_depth = 64 / NUM_VCS;
      rx_flit = '0;
      tx_credit = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        stop_after[v] = -1;
        cut_at[v] = -1;
        credits[v] = 0;
        occupancy[v] = 0;
        sent[v] = 0;
      end
    endfunction

    function void step(logic [NUM_VCS-1:0] router_credit, logic router_up, logic tx_valid, flit_t tx_flit);
      cycle++;
      if (in_reset) cycles_up = 0;
      else if (cycles_up < UP_DELAY) cycles_up++;
      receive_step(tx_valid, tx_flit);
      send_step(router_credit, router_up);
      tx_up = !in_reset && cycles_up >= UP_DELAY;
    endfunction

    // Flits from the router output
    function void receive_step(logic tx_valid, flit_t tx_flit);
      int v;
      tx_credit = '0;
      for (int k = 0; k < NUM_VCS; k++) begin
        if (occupancy[k] > 0 && !hold_credits && (drain_percent >= 100 || chance(drain_percent))) begin
          occupancy[k]--;
          tx_credit[k] = 1'b1;
        end
      end
      if (!tx_up) tx_credit = '0;
      if (tx_up) cycles_down = 0;
      else cycles_down++;

      if ($isunknown(tx_valid)) fail($sformatf("%s: tx valid unknown", name));
      if (tx_valid !== 1'b1) return;
      if (!tx_up) begin
        if (cycles_down > DOWN_GRACE) fail($sformatf("%s: flit sent while the receiver's up is low", name));
        return;
      end
      // A neighbour in reset drops what arrives, also before its up has fallen
      if (in_reset) return;
      v = int'(tx_flit[F_VC_HI:F_VC_LO]);
      flits_received++;
      last_arrival_cycle = cycle;
      if (v < NUM_VCS) begin
        if (occupancy[v] >= receive_depth) fail($sformatf("%s: flit on VC %0d with no credit", name, v));
        else occupancy[v]++;
      end
      model.arrive(port, tx_flit, cycle);
    endfunction

    // Credits, up, and one flit a cycle
    function void send_step(logic [NUM_VCS-1:0] router_credit, logic router_up);
      int chosen = -1;
      int v;
      noc_packet p;

      if (!in_reset && $isunknown({router_up, router_credit})) fail($sformatf("%s: up or credit unknown", name));
      if (!in_reset && router_up === 1'b1 && router_up_before) begin
        for (int k = 0; k < NUM_VCS; k++) begin
          if (router_credit[k] === 1'b1) begin
            credits[k]++;
            credits_seen++;
            if (credits[k] > send_depth) fail($sformatf("%s: credit on VC %0d beyond the depth", name, k));
          end
        end
      end
      if (!in_reset && router_up === 1'b1 && !router_up_before) begin
        for (int k = 0; k < NUM_VCS; k++) credits[k] = send_depth;
      end

      // The router went down: open packets are given up, and what it sent is forgotten
      if (router_up !== 1'b1 && router_up_before) begin
        drop_open_packets();
        for (int k = 0; k < NUM_VCS; k++) occupancy[k] = 0;
        model.forget_output(port);
      end
      router_up_before = router_up === 1'b1 && !in_reset;

      rx_valid = 1'b0;
      if (!tx_up || router_up !== 1'b1) return;
      if (gap_percent > 0 && chance(gap_percent)) return;

      if (!interleave && open_packet(last_vc) && credits[last_vc] > 0 && sent[last_vc] != stop_after[last_vc]) begin
        chosen = last_vc;
      end else begin
        for (int k = 1; k <= NUM_VCS; k++) begin
          v = (last_vc + k) % NUM_VCS;
          if (queue[v].size() > 0 && credits[v] > 0 && sent[v] != stop_after[v]) begin
            if (!interleave && !open_packet(v) && open_packet(last_vc)) continue;
            chosen = v;
            break;
          end
        end
      end
      if (chosen < 0) return;

      p = queue[chosen][0];
      if (sent[chosen] == 0) begin
        model.send(port, p, cycle, cut_at[chosen]);
        head_cycle = cycle;
      end
      rx_flit = p.flits[sent[chosen]];
      rx_valid = 1'b1;
      // The model takes a response's tag as free once its first flit has gone
      p.flits_sent++;
      sent[chosen]++;
      credits[chosen]--;
      flits_sent++;
      last_vc = chosen;
      if (sent[chosen] == p.flits.size()) begin
        void'(queue[chosen].pop_front());
        sent[chosen] = 0;
        cut_at[chosen] = -1;
      end
    endfunction

    function bit open_packet(int v);
      return sent[v] > 0;
    endfunction

    function void drop_open_packets();
      for (int v = 0; v < NUM_VCS; v++) begin
        if (sent[v] > 0) begin
          model.cut_packet(port, queue[v][0]);
          void'(queue[v].pop_front());
          sent[v] = 0;
          cut_at[v] = -1;
        end
      end
    endfunction

    // Packets from the test
    function void send(noc_packet p);
      if (p.flits.size() == 0) p.build();
      queue[p.vc].push_back(p);
    endfunction

    // A packet that stops after its head and some data flits, closed by the next head on its VC
    function void send_short(noc_packet p, int flits);
      if (p.flits.size() == 0) p.build();
      while (p.flits.size() > flits) void'(p.flits.pop_back());
      queue[p.vc].push_back(p);
    endfunction

    function int queued();
      int count = 0;
      for (int v = 0; v < NUM_VCS; v++) count += queue[v].size();
      return count;
    endfunction

    function bit credits_full();
      for (int v = 0; v < NUM_VCS; v++) if (credits[v] != send_depth) return 0;
      return 1;
    endfunction

    function string credit_text();
      string text = "";
      for (int v = 0; v < NUM_VCS; v++) text = {text, $sformatf(" %0d", credits[v])};
      return text;
    endfunction

    // The neighbour resets: its open packets are cut, and it forgets what it held
    function void reset_begin();
      in_reset = 1'b1;
      drop_open_packets();
      for (int v = 0; v < NUM_VCS; v++) begin
        occupancy[v] = 0;
        credits[v] = 0;
      end
      model.forget_output(port);
      model.relax_input(port);
      model.relax_output(port);
      model.output_blocked[port] = 1;
      model.input_blocked[port] = 1;
    endfunction

    function void reset_end();
      in_reset = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) credits[v] = send_depth;
    endfunction
  endclass

  // Packets that the bench makes up
  function automatic noc_packet make_packet(logic [5:0] dest, logic [5:0] src, logic [2:0] opcode, int vc, logic [12:0] tag);
    noc_packet p = new();
    p.opcode = opcode;
    p.dest = dest;
    p.src = src;
    p.tag = tag;
    p.vc = vc;
    p.status = is_response(opcode) ? 2'(random_range(0, 3)) : ST_OKAY;
    p.line_address = {random_word(), 2'(random_word())};
    p.strobe = (opcode == OP_WRITE_REQ || opcode == OP_CONFIG) ? {random_word(), random_word()} : '0;
    for (int i = 0; i < 16; i++) p.data[32*i +: 32] = random_word();
    p.build();
    return p;
  endfunction

endpackage
