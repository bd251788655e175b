// Reference model and scoreboard of the segment, built from the interface specification
package noc_model_pkg;
  import noc_pkg::*;

  localparam int NUM_VCS = DEFAULT_NUM_VCS;
  localparam int VC_DEPTH = 64 / NUM_VCS;
  localparam int REQUEST_VCS = NUM_VCS / 2;
  localparam logic [2:0] SEG_ID = 3'd3;
  localparam logic [5:0] MEM_NODE = {SEG_ID, LOCAL_MEM};

  typedef logic [FLIT_W-1:0] flit_t;
  typedef logic [511:0] line_t;
  typedef logic [63:0] line_strobe_t;

  // Request sources: fabric ports 0 to 3, then the two neighbours
  localparam int SOURCE_WEST = 4;
  localparam int SOURCE_EAST = 5;
  localparam int SIDE_WEST = 0;
  localparam int SIDE_EAST = 1;

  // Reporting
  int error_count;
  int check_count;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  // Random numbers, the same in every simulator for one seed
  int unsigned random_state = 32'h2545_f491;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Memory content that no write has touched
  function automatic line_t default_line(logic [5:0] node, logic [33:0] line_address);
    line_t line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = (line_address[31:0] * 32'h9e37_79b1) ^ ({24'd0, line_address[33:32], node} * 32'h85eb_ca77)
                         ^ (32'(i) * 32'hc2b2_ae3d) ^ 32'h1b87_3593;
    end
    return line;
  endfunction

  function automatic line_t merge_line(line_t old_line, line_t data, line_strobe_t strobe);
    line_t merged = old_line;
    for (int i = 0; i < 64; i++) begin
      if (strobe[i]) merged[8*i +: 8] = data[8*i +: 8];
    end
    return merged;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      ST_OKAY: return "OKAY";
      ST_SLVERR: return "SLVERR";
      ST_DECERR: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  // VC of a packet from its class and destination
  function automatic int class_vc(bit response, logic [5:0] dest, logic [NUM_VCS-1:0] enable);
    int first = response ? REQUEST_VCS : 0;
    int count = response ? NUM_VCS - REQUEST_VCS : REQUEST_VCS;
    if (count < 2) return first;
    if (enable[first] && enable[first+1]) return first + int'(dest[0]);
    if (enable[first]) return first;
    if (enable[first+1]) return first + 1;
    return first;
  endfunction

  function automatic bit is_response(logic [2:0] opcode);
    return opcode == OP_READ_RESP || opcode == OP_WRITE_ACK;
  endfunction

  function automatic int packet_length(logic [2:0] opcode);
    return (opcode == OP_WRITE_REQ || opcode == OP_READ_RESP) ? 5 : 1;
  endfunction

  // Side of the segment that a node lies on: 0 west, 1 east, -1 this segment
  function automatic int node_side(logic [5:0] node);
    if (node[5:3] < SEG_ID) return SIDE_WEST;
    if (node[5:3] > SEG_ID) return SIDE_EAST;
    return -1;
  endfunction

  function automatic flit_t poison_flit(int vc);
    flit_t flit = '0;
    flit[F_VC_HI:F_VC_LO] = 2'(vc);
    flit[F_TAIL] = 1'b1;
    flit[F_POISON] = 1'b1;
    return flit;
  endfunction

  // Packet
  class noc_packet;
    int vc;
    logic [5:0] dest = '0;
    logic [5:0] src = '0;
    logic [2:0] opcode = '0;
    logic [1:0] status = '0;
    logic [12:0] tag = '0;
    logic [33:0] line_address = '0;
    logic [63:0] strobe = '0;
    line_t data = '0;
    bit poisoned;
    int cut_after = -1;
    bit tail_dropped;
    int short_after = -1;
    int flits_sent;
    flit_t flits[$];
    longint sent_time;
    int source_side = -1;

    function int length();
      return packet_length(opcode);
    endfunction

    function flit_t head_flit();
      flit_t flit = '0;
      flit[F_VC_HI:F_VC_LO] = 2'(vc);
      flit[F_HEAD] = 1'b1;
      flit[F_TAIL] = (length() == 1);
      flit[H_DEST_HI:H_DEST_LO] = dest;
      flit[H_SRC_HI:H_SRC_LO] = src;
      flit[H_OP_HI:H_OP_LO] = opcode;
      flit[H_STATUS_HI:H_STATUS_LO] = status;
      flit[H_TAG_HI:H_TAG_LO] = tag;
      flit[H_ADDR_HI:H_ADDR_LO] = line_address;
      flit[H_STRB_HI:H_STRB_LO] = strobe;
      return flit;
    endfunction

    // Flits as sent, with a poisoned tail in place of the rest when cut
    function void build();
      flit_t flit;
      flits.delete();
      flits.push_back(head_flit());
      if (short_after >= 0) begin
        flits[0][F_TAIL] = short_after == 0;
        for (int k = 0; k < short_after; k++) begin
          flit = '0;
          flit[F_VC_HI:F_VC_LO] = 2'(vc);
          flit[F_TAIL] = k == short_after - 1;
          flit[PAYLOAD_W-1:0] = data[128*k +: 128];
          flits.push_back(flit);
        end
        return;
      end
      if (length() > 1) begin
        for (int k = 0; k < 4; k++) begin
          if (cut_after >= 0 && k + 1 > cut_after) begin
            if (!tail_dropped) flits.push_back(poison_flit(vc));
            break;
          end
          flit = '0;
          flit[F_VC_HI:F_VC_LO] = 2'(vc);
          flit[F_TAIL] = (k == 3);
          flit[PAYLOAD_W-1:0] = data[128*k +: 128];
          flits.push_back(flit);
        end
      end
    endfunction

    function void parse_head(flit_t flit);
      vc = int'(flit[F_VC_HI:F_VC_LO]);
      dest = flit[H_DEST_HI:H_DEST_LO];
      src = flit[H_SRC_HI:H_SRC_LO];
      opcode = flit[H_OP_HI:H_OP_LO];
      status = flit[H_STATUS_HI:H_STATUS_LO];
      tag = flit[H_TAG_HI:H_TAG_LO];
      line_address = flit[H_ADDR_HI:H_ADDR_LO];
      strobe = flit[H_STRB_HI:H_STRB_LO];
    endfunction

    function void parse_data();
      data = '0;
      for (int k = 1; k < flits.size() && k < 5; k++) begin
        if (!flits[k][F_POISON]) data[128*(k-1) +: 128] = flits[k][PAYLOAD_W-1:0];
      end
    endfunction

    function noc_packet copy();
      noc_packet other = new();
      other.vc = vc;
      other.dest = dest;
      other.src = src;
      other.opcode = opcode;
      other.status = status;
      other.tag = tag;
      other.line_address = line_address;
      other.strobe = strobe;
      other.data = data;
      other.cut_after = cut_after;
      other.tail_dropped = tail_dropped;
      other.short_after = short_after;
      other.source_side = source_side;
      other.build();
      return other;
    endfunction

    function string describe();
      return $sformatf("op %0d vc %0d dest %0o src %0o tag %0h line %0h", opcode, vc, dest, src, tag, line_address);
    endfunction
  endclass

  // Configuration registers of the four routers (0 to 3) and the memory partition (4)
  class noc_config;
    logic [1:0] route[4][64];
    logic [NUM_VCS-1:0] vc_enable[5];
    logic [3:0] fence[5];
    logic [15:0] credit_timeout[4];
    logic [15:0] fab_timeout[4];
    logic [27:0] map_base[4][8];
    logic [27:0] map_mask[4][8];
    logic [31:0] map_target[4][8];

    function new();
      reset();
    endfunction

    static function logic [1:0] westward(int router);
      return router < 2 ? PORT_OUTER : PORT_INNER;
    endfunction

    static function logic [1:0] eastward(int router);
      return router < 2 ? PORT_INNER : PORT_OUTER;
    endfunction

    static function logic [1:0] default_route(int router, logic [5:0] dest);
      if (dest[5:3] < SEG_ID) return westward(router);
      if (dest[5:3] > SEG_ID) return eastward(router);
      if (dest[2:0] == 3'(router)) return PORT_FAB;
      if (dest[2:0] == LOCAL_MEM) return PORT_MEM;
      if (dest[2:0] < 3'(router)) return westward(router);
      if (dest[2:0] < 3'd4) return eastward(router);
      return PORT_FAB;
    endfunction

    function void reset();
      for (int r = 0; r < 4; r++) begin
        for (int n = 0; n < 64; n++) route[r][n] = default_route(r, 6'(n));
        credit_timeout[r] = '0;
        fab_timeout[r] = '0;
        for (int region = 0; region < 8; region++) begin
          map_base[r][region] = '0;
          map_mask[r][region] = '0;
          map_target[r][region] = '0;
        end
        map_target[r][0] = {1'b1, 25'd0, MEM_NODE};
      end
      for (int p = 0; p < 5; p++) begin
        vc_enable[p] = '1;
        fence[p] = '0;
      end
    endfunction

    function void write(int part, logic [11:0] address, logic [31:0] data);
      if (part == 4) begin
        if (address == 12'h040) vc_enable[4] = data[NUM_VCS-1:0];
        if (address == 12'h041) fence[4] = data[3:0];
        return;
      end
      if (part > 4) return;
      if (address < 12'h040) route[part][address[5:0]] = data[1:0];
      else if (address == 12'h040) vc_enable[part] = data[NUM_VCS-1:0];
      else if (address == 12'h041) fence[part] = data[3:0];
      else if (address == 12'h042) credit_timeout[part] = data[15:0];
      else if (address == 12'h043) fab_timeout[part] = data[15:0];
      else if (address >= 12'h080 && address < 12'h0a0) begin
        case (address[1:0])
          2'd0: map_base[part][address[4:2]] = data[27:0];
          2'd1: map_mask[part][address[4:2]] = data[27:0];
          2'd2: map_target[part][address[4:2]] = {data[31], 25'd0, data[5:0]};
          default: ;
        endcase
      end
    endfunction

    // Destination node of a burst address, -1 for DECERR
    function int lookup(int router, logic [39:0] address);
      for (int region = 0; region < 8; region++) begin
        if (map_target[router][region][31] &&
            ((address[39:12] & map_mask[router][region]) == (map_base[router][region] & map_mask[router][region])))
          return int'(map_target[router][region][5:0]);
      end
      return -1;
    endfunction

    function noc_config copy();
      noc_config other = new();
      other.route = route;
      other.vc_enable = vc_enable;
      other.fence = fence;
      other.credit_timeout = credit_timeout;
      other.fab_timeout = fab_timeout;
      other.map_base = map_base;
      other.map_mask = map_mask;
      other.map_target = map_target;
      return other;
    endfunction

    // Where a packet leaves the segment when it enters at an edge: 0 west, 1 east,
    // 2 to 5 fabric port 0 to 3, 6 memory, -1 a loop
    function int exit_of(int side, logic [5:0] dest);
      int router = side == SIDE_WEST ? 0 : 3;
      logic [1:0] port;
      for (int hop = 0; hop < 8; hop++) begin
        port = route[router][dest];
        if (port == PORT_FAB) return 2 + router;
        if (port == PORT_MEM) return 6;
        if (port == PORT_OUTER) begin
          case (router)
            0: return SIDE_WEST;
            1: router = 0;
            2: router = 3;
            default: return SIDE_EAST;
          endcase
        end else begin
          case (router)
            0: router = 1;
            1: router = 2;
            2: router = 1;
            default: router = 2;
          endcase
        end
      end
      return -1;
    endfunction
  endclass

  // One packet's worth of request: a line read or written
  class noc_request;
    int source;
    logic [5:0] src_node;
    int axi_id = -1;
    bit write;
    logic [33:0] line_address;
    int dest;
    int alternate_dest = -1;
    line_t wdata;
    line_strobe_t wstrobe;
    logic [12:0] tag = '0;
    longint issue_number;
    longint issue_time;
    longint ready_time;
    logic [15:0] shortest_timeout;
    bit serialized;
    bit answered;
    logic [1:0] status = ST_OKAY;
    line_t rdata = '0;
    bit poisoned;
    bit may_fail;
    bit may_vanish;
    bit abandoned;
    bit lost_after_ack;
    bit response_seen;
    logic [1:0] response_status = ST_OKAY;
    // The request whose command made this one count as lost
    noc_request passed_by;

    // As a remote memory saw it: its tag, when it came, and the response that it owes
    logic [12:0] wire_tag = '0;
    longint wire_cycle = -1;
    noc_packet wire_response;

    function string describe();
      return $sformatf("%s source %0d id %0d line %0h dest %0o issued %0t", write ? "write" : "read", source, axi_id,
                       line_address, dest, issue_time);
    endfunction
  endclass

  // An AXI burst as the master issued it
  class axi_txn;
    int port;
    bit write;
    logic [3:0] id;
    logic [39:0] address;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [255:0] wdata[$];
    logic [31:0] wstrb[$];
    int beats;
    bit unsupported;
    bit decerr;
    bit relaxed;
    noc_request lines[$];
    int beat_line[$];
    int beat_half[$];
    int beat_done;
    bit w_done;
    longint issue_time;
    longint done_time;
    bit done;
    logic [1:0] first_resp;
    bit timeout_expected;

    function string describe();
      return $sformatf("port %0d %s id %0d addr %0h len %0d", port, write ? "write" : "read", id, address, len);
    endfunction
  endclass

  // Scoreboard
  class noc_model;
    noc_config cfg;
    noc_config cfg_before;
    bit remap_window;
    line_t image[logic [39:0]];
    noc_request pending[$];
    noc_request answered_pool[$];
    noc_request served_log[$];
    noc_request presumed_lost[$];
    noc_request mc_tag_owner[int];
    axi_txn reads[4][16][$];
    axi_txn writes[4][16][$];
    axi_txn completed[$];
    noc_request neighbour_requests[2][$];
    noc_request remote_live[$];
    noc_packet pass_expected[2][$];
    bit pass_may_vanish[2][$];
    int mid_line_id[4];
    longint issue_number;
    int unserialized_okay_allowed;
    int responses_checked;
    int late_slverr_allowed;
    int pass_delivered;
    int pass_cut;
    real noc_period = 1.0;
    bit trace;

    function new();
      cfg = new();
      cfg_before = cfg.copy();
      for (int p = 0; p < 4; p++) mid_line_id[p] = -1;
    endfunction

    // Memory images
    function line_t read_line(logic [5:0] node, logic [33:0] line_address);
      logic [39:0] key = {node, line_address};
      if (image.exists(key)) return image[key];
      return default_line(node, line_address);
    endfunction

    function void write_line(logic [5:0] node, logic [33:0] line_address, line_t data, line_strobe_t strobe);
      logic [39:0] key = {node, line_address};
      image[key] = merge_line(read_line(node, line_address), data, strobe);
    endfunction

    // Configuration writes, applied when they are sent; remap_window lets bursts near a map
    // change take either map
    function void config_write(int part, logic [11:0] address, logic [31:0] data);
      check_config_rule(part, address, data);
      cfg.write(part, address, data);
      if (part < 4 && address == 12'h043) shorten_timeout(part, data[15:0]);
    endfunction

    // A route, or the VC that a source picks, may change only while nothing is outstanding
    // to the destinations that it serves, because packets on two paths or VCs can pass
    // each other
    function void check_config_rule(int part, logic [11:0] address, logic [31:0] data);
      int count;
      logic [5:0] node;
      if (part < 4 && address < 12'h040) begin
        node = address[5:0];
        if (cfg.route[part][node] == data[1:0]) return;
        count = outstanding_to(node);
        if (count > 0)
          fail($sformatf("ROUTE[%0o] of router %0d changed with %0d packets or transactions outstanding to that node", node,
                         part, count));
      end else if (part <= 4 && address == 12'h040) begin
        count = 0;
        foreach (pending[i]) begin
          if (pending[i].serialized || pending[i].abandoned) continue;
          if (part < 4 && pending[i].source == part && pending[i].dest >= 0 &&
              class_vc(0, 6'(pending[i].dest), cfg.vc_enable[part]) != class_vc(0, 6'(pending[i].dest), data[NUM_VCS-1:0]))
            count++;
          if (part == 4 && pending[i].dest == int'(MEM_NODE) &&
              class_vc(1, pending[i].src_node, cfg.vc_enable[4]) != class_vc(1, pending[i].src_node, data[NUM_VCS-1:0]))
            count++;
        end
        if (count > 0)
          fail($sformatf("VC_ENABLE of part %0d changed the VC of %0d outstanding requests or responses", part, count));
      end
    endfunction

    // Packets in flight to a node, and transactions whose requests or responses still travel to it
    function int outstanding_to(logic [5:0] node);
      int count = 0;
      foreach (pending[i]) begin
        if (!pending[i].serialized && !pending[i].abandoned &&
            (pending[i].dest == int'(node) || pending[i].alternate_dest == int'(node)))
          count++;
      end
      if (node[5:3] == SEG_ID && node[2:0] < 3'd4) count += port_outstanding(int'(node[2:0]));
      for (int side = 0; side < 2; side++) begin
        foreach (neighbour_requests[side][i]) begin
          if (neighbour_requests[side][i].src_node == node && !neighbour_requests[side][i].may_vanish &&
              !neighbour_requests[side][i].abandoned)
            count++;
        end
        foreach (pass_expected[side][i]) begin
          if (pass_expected[side][i].dest == node && !pass_may_vanish[side][i]) count++;
        end
      end
      return count;
    endfunction

    // Drain time of a fabric port's retired tags, in noc_clk cycles
    function longint drain_cycles(int router);
      return 64'd4096 * longint'(cfg.fab_timeout[router] == 16'd0 ? 16'd1 : cfg.fab_timeout[router]);
    endfunction

    // A fabric port must not issue a tag again while a response with that tag may still
    // come. The remote memory has not sent the response of a live entry, and the rule
    // allows the tag again only once the drain time has passed since the request, at the
    // earliest, because a tag is retired no sooner than its request.
    function void check_tag_free(logic [5:0] src, logic [12:0] tag, longint cycle, int router);
      noc_request old;
      for (int i = remote_live.size() - 1; i >= 0; i--) begin
        old = remote_live[i];
        if (old.wire_response.flits_sent > 0 || cycle - old.wire_cycle >= drain_cycles(router)) begin
          remote_live.delete(i);
        end else if (old.src_node == src && old.wire_tag == tag) begin
          fail($sformatf("node %0o sent tag %0h again %0d cycles after a request whose response is still due (%s)", src, tag,
                         cycle - old.wire_cycle, old.describe()));
          remote_live.delete(i);
        end
      end
    endfunction

    function void open_remap_window();
      cfg_before = cfg.copy();
      remap_window = 1;
    endfunction

    // Bursts accepted before a map change may still be split after it, so their
    // unsent lines may take the new target too
    function void remap_pending();
      int node;
      foreach (pending[i]) begin
        if (pending[i].source < 4 && !pending[i].serialized) begin
          node = cfg.lookup(pending[i].source, {pending[i].line_address, 6'd0});
          if (node >= 0 && node != pending[i].dest) pending[i].alternate_dest = node;
        end
      end
    endfunction

    function void close_remap_window();
      remap_window = 0;
    endfunction

    // Fabric bursts
    function void axi_issue(axi_txn t, longint now);
      int node;
      int other_node;
      logic [39:0] base;
      logic [39:0] byte_address;
      bit new_line;
      noc_request r;
      t.beats = int'(t.len) + 1;
      t.unsupported = (t.burst != 2'b01) || (t.size != 3'd5);
      t.issue_time = now;
      if (!t.unsupported) begin
        node = cfg.lookup(t.port, t.address);
        other_node = remap_window ? cfg_before.lookup(t.port, t.address) : node;
        if (node < 0 && other_node >= 0) node = other_node;
        if (other_node < 0) other_node = node;
        t.decerr = node < 0;
        base = {t.address[39:5], 5'd0};
        for (int i = 0; i < t.beats; i++) begin
          byte_address = base + 40'(32 * i);
          if (((base & 40'hfff) + 40'(32 * i)) > 40'hfe0) fail($sformatf("bench burst crosses 4 KB: %s", t.describe()));
          new_line = t.lines.size() == 0;
          if (!new_line) new_line = t.lines[$].line_address != byte_address[39:6];
          if (new_line) begin
            r = new();
            r.source = t.port;
            r.src_node = {SEG_ID, 3'(t.port)};
            r.axi_id = int'(t.id);
            r.write = t.write;
            r.line_address = byte_address[39:6];
            r.dest = node;
            r.alternate_dest = other_node != node ? other_node : -1;
            r.wdata = '0;
            r.wstrobe = '0;
            r.issue_number = issue_number++;
            r.issue_time = now;
            r.ready_time = now;
            r.shortest_timeout = cfg.fab_timeout[t.port];
            t.lines.push_back(r);
          end
          r = t.lines[$];
          t.beat_line.push_back(t.lines.size() - 1);
          t.beat_half.push_back(int'(byte_address[5]));
          if (t.write) begin
            r.wdata[256*byte_address[5] +: 256] = t.wdata[i];
            r.wstrobe[32*byte_address[5] +: 32] = t.wstrb[i];
          end
        end
        if (!t.decerr) begin
          foreach (t.lines[i]) begin
            if (t.timeout_expected) begin
              t.lines[i].may_fail = 1;
              t.lines[i].may_vanish = 1;
            end
            pending.push_back(t.lines[i]);
          end
        end
      end
      if (t.write) writes[t.port][t.id].push_back(t);
      else reads[t.port][t.id].push_back(t);
    endfunction

    // A write line's head can leave the adapter once the beat that completes the line is in
    function void axi_wbeat(axi_txn t, int beat, longint now);
      if (beat < t.beat_line.size()) t.lines[t.beat_line[beat]].ready_time = now;
    endfunction

    // Fabric time-out
    // A packet is timed from the cycle in which its head leaves the adapter, which is no
    // earlier than its line's ready time, and the time-out fires more than 256 N cycles
    // later. A line may therefore report SLVERR only once that long has passed since it was
    // ready. The value taken is the shortest one written while the line was outstanding.
    function void shorten_timeout(int port, logic [15:0] value);
      for (int id = 0; id < 16; id++) begin
        for (int k = 0; k < reads[port][id].size(); k++) shorten_lines(reads[port][id][k], value);
        for (int k = 0; k < writes[port][id].size(); k++) shorten_lines(writes[port][id][k], value);
      end
    endfunction

    function void shorten_lines(axi_txn t, logic [15:0] value);
      foreach (t.lines[k]) begin
        if (value != '0 && (t.lines[k].shortest_timeout == '0 || value < t.lines[k].shortest_timeout))
          t.lines[k].shortest_timeout = value;
      end
    endfunction

    function bit may_time_out(noc_request r, longint now);
      if (r.shortest_timeout == '0) return 0;
      return real'(now - r.ready_time) >= (256.0 * real'(r.shortest_timeout) - 1.0) * noc_period;
    endfunction

    function logic [1:0] fixed_status(axi_txn t);
      if (t.unsupported) return ST_SLVERR;
      return ST_DECERR;
    endfunction

    function void axi_rbeat(int port, logic [3:0] id, logic [255:0] data, logic [1:0] resp, bit last, longint now);
      axi_txn t;
      noc_request r;
      int i;
      check_count++;
      if (reads[port][id].size() == 0) begin
        fail($sformatf("fab%0d R beat id %0d with no read outstanding (resp %s)", port, id, status_name(resp)));
        return;
      end
      t = reads[port][id][0];
      i = t.beat_done;
      if (mid_line_id[port] >= 0 && mid_line_id[port] != int'(id))
        fail($sformatf("fab%0d R id %0d interleaves inside a line of id %0d", port, id, mid_line_id[port]));
      if (last != (i == t.beats - 1))
        fail($sformatf("fab%0d RLAST %0d on beat %0d of %0d, %s", port, last, i, t.beats, t.describe()));
      if (t.unsupported || t.decerr) begin
        if (resp != fixed_status(t) && !(t.relaxed && resp == ST_SLVERR))
          fail($sformatf("fab%0d RRESP %s, expected %s, %s", port, status_name(resp), status_name(fixed_status(t)), t.describe()));
        mid_line_id[port] = -1;
      end else begin
        r = t.lines[t.beat_line[i]];
        check_line_status(port, r, resp, t, $sformatf("beat %0d", i), now);
        if (resp == ST_OKAY && r.answered && data !== r.rdata[256*t.beat_half[i] +: 256])
          fail($sformatf("fab%0d RDATA beat %0d differs, %s: got %h expected %h", port, i, t.describe(), data,
                         r.rdata[256*t.beat_half[i] +: 256]));
        if (i + 1 < t.beats && t.beat_line[i+1] == t.beat_line[i]) mid_line_id[port] = int'(id);
        else mid_line_id[port] = -1;
      end
      t.beat_done++;
      if (t.beat_done == t.beats) begin
        t.done = 1;
        t.done_time = now;
        completed.push_back(t);
        void'(reads[port][id].pop_front());
      end
    endfunction

    // The controller port does not say which source a command came from. When requests of
    // different sources meet on one line, the one answered may be taken as the other. An
    // answer whose request was already given a failed response stays in the pool, because
    // a twin that a fabric slice held across a reset may still claim the command.
    function void note_answered(noc_request r);
      if (r.dest != int'(MEM_NODE)) return;
      for (int i = answered_pool.size() - 1; i >= 0; i--) begin
        if (answered_pool[i].response_seen &&
            !(answered_pool[i].may_fail && answered_pool[i].response_status != ST_OKAY)) answered_pool.delete(i);
      end
      answered_pool.push_back(r);
    endfunction

    function void rebind(noc_request r, bit without_command);
      noc_request other;
      bit served;
      logic [1:0] status;
      line_t data;
      if (r.answered || r.dest != int'(MEM_NODE)) return;
      foreach (answered_pool[i]) begin
        other = answered_pool[i];
        if (other != r && other.answered && !other.poisoned && other.write == r.write &&
            other.line_address == r.line_address && other.dest == r.dest &&
            (!other.response_seen || (other.may_fail && other.response_status != ST_OKAY))) begin
          served = other.serialized;
          status = other.status;
          data = other.rdata;
          other.answered = 0;
          other.serialized = r.serialized;
          r.answered = 1;
          r.serialized = served;
          r.status = status;
          r.rdata = data;
          answered_pool[i] = r;
          foreach (mc_tag_owner[tag]) begin
            if (mc_tag_owner[tag] == r) mc_tag_owner[tag] = other;
          end
          // A failed answer may have come without a command, and then the command was the
          // other request's own and will not come again. Any other answer had its own command,
          // so the other request's is still to come. It goes back at its own place in issue
          // order, not at this one's, or the order check would take this one's later requests
          // as ahead of it.
          if (without_command) other.may_vanish = 1;
          if (index_of(r) >= 0) begin
            pending.delete(index_of(r));
            requeue(other);
          end
          return;
        end
      end
    endfunction

    // Two sources' commands to one line reach the controller in either order, and only a
    // controller error tells them apart. Where the status seen is the other request's, the
    // two requests take each other's command.
    function void swap_answer(noc_request r, logic [1:0] status);
      noc_request other;
      logic [1:0] held_status;
      line_t held_data;
      if (!r.answered || r.poisoned || r.dest != int'(MEM_NODE)) return;
      foreach (answered_pool[i]) begin
        other = answered_pool[i];
        if (other == r || !other.answered || other.response_seen || other.poisoned || other.source == r.source ||
            other.write != r.write || other.line_address != r.line_address || other.dest != r.dest ||
            other.status != status) continue;
        held_status = other.status;
        held_data = other.rdata;
        other.status = r.status;
        other.rdata = r.rdata;
        r.status = held_status;
        r.rdata = held_data;
        foreach (mc_tag_owner[tag]) begin
          if (mc_tag_owner[tag] == r) mc_tag_owner[tag] = other;
          else if (mc_tag_owner[tag] == other) mc_tag_owner[tag] = r;
        end
        return;
      end
    endfunction

    // Status of one line as the fabric port reports it
    function void check_line_status(int port, noc_request r, logic [1:0] resp, axi_txn t, string where, longint now);
      bit late = may_time_out(r, now);
      bit lenient = r.may_fail || t.relaxed || late;
      if (r.response_seen) begin
        if (resp != r.response_status)
          fail($sformatf("fab%0d %s: line status changed within a packet, %s", port, where, t.describe()));
        return;
      end
      rebind(r, resp == ST_SLVERR && lenient);
      if (r.answered && resp != r.status && !(resp == ST_SLVERR && lenient)) swap_answer(r, resp);
      r.response_seen = 1;
      r.response_status = resp;
      responses_checked++;
      if (resp == ST_SLVERR && late && !r.may_fail && !t.relaxed && !(r.answered && r.status == ST_SLVERR))
        late_slverr_allowed++;
      if (r.answered) begin
        if (resp == r.status) return;
        if (resp == ST_SLVERR && lenient) return;
        fail($sformatf("fab%0d %s: status %s, expected %s, %s", port, where, status_name(resp), status_name(r.status),
                       t.describe()));
      end else begin
        if (resp == ST_SLVERR && lenient) return;
        fail($sformatf("fab%0d %s: status %s before the memory answered %s", port, where, status_name(resp), r.describe()));
      end
    endfunction

    function void axi_bresp(int port, logic [3:0] id, logic [1:0] resp, longint now);
      axi_txn t;
      logic [1:0] worst;
      bit flexible;
      bit late;
      bit lenient;
      check_count++;
      if (writes[port][id].size() == 0) begin
        fail($sformatf("fab%0d B id %0d with no write outstanding (resp %s)", port, id, status_name(resp)));
        return;
      end
      t = writes[port][id][0];
      if (!t.w_done) fail($sformatf("fab%0d B before the last W beat, %s", port, t.describe()));
      if (t.unsupported || t.decerr) begin
        if (resp != fixed_status(t) && !(t.relaxed && resp == ST_SLVERR))
          fail($sformatf("fab%0d BRESP %s, expected %s, %s", port, status_name(resp), status_name(fixed_status(t)), t.describe()));
      end else begin
        worst = ST_OKAY;
        flexible = t.relaxed;
        late = 0;
        foreach (t.lines[k]) begin
          lenient = t.lines[k].may_fail || may_time_out(t.lines[k], now);
          rebind(t.lines[k], resp == ST_SLVERR && (lenient || t.relaxed));
          if (t.lines[k].may_fail) flexible = 1;
          else if (lenient) late = 1;
          if (t.lines[k].answered) begin
            if (t.lines[k].status > worst) worst = t.lines[k].status;
          end else if (!lenient) begin
            fail($sformatf("fab%0d B before the memory took line %0h, %s", port, t.lines[k].line_address, t.describe()));
          end
        end
        if (!(resp == worst || ((flexible || late) && resp == ST_SLVERR && worst != ST_DECERR)))
          fail($sformatf("fab%0d BRESP %s, expected %s, %s", port, status_name(resp), status_name(worst), t.describe()));
        else if (resp != worst && !flexible)
          late_slverr_allowed++;
        foreach (t.lines[k]) t.lines[k].response_seen = 1;
        responses_checked++;
      end
      t.done = 1;
      t.done_time = now;
      completed.push_back(t);
      void'(writes[port][id].pop_front());
    endfunction

    // Requests from a neighbour segment to this segment's memory
    function noc_request neighbour_issue(int side, noc_packet p, longint now);
      noc_request r = new();
      r.source = side == SIDE_WEST ? SOURCE_WEST : SOURCE_EAST;
      r.src_node = p.src;
      r.write = p.opcode == OP_WRITE_REQ;
      r.line_address = p.line_address;
      r.dest = int'(p.dest);
      r.wdata = p.data;
      r.wstrobe = r.write ? p.strobe : '0;
      r.tag = p.tag;
      r.issue_number = issue_number++;
      r.issue_time = now;
      r.poisoned = p.cut_after >= 0 || p.short_after >= 0;
      if (p.dest == MEM_NODE && p.opcode != OP_CONFIG && !r.poisoned) pending.push_back(r);
      neighbour_requests[side].push_back(r);
      return r;
    endfunction

    // A neighbour's packet was cut after it was registered: it must not reach the memory
    function void neighbour_cut(int side, noc_packet p);
      foreach (pending[i]) begin
        if (pending[i].src_node == p.src && pending[i].tag == p.tag && !pending[i].serialized &&
            (pending[i].source == SOURCE_WEST || pending[i].source == SOURCE_EAST)) begin
          pending[i].poisoned = 1;
          pending[i].may_vanish = 1;
          pending[i].may_fail = 1;
          pending.delete(i);
          break;
        end
      end
    endfunction

    function void neighbour_response(int side, noc_packet p);
      noc_request r;
      int index = -1;
      check_count++;
      if (p.src != MEM_NODE) fail($sformatf("response from %0o, expected the memory node: %s", p.src, p.describe()));
      if (p.vc != class_vc(1, p.dest, cfg.vc_enable[4]))
        fail($sformatf("response on VC %0d, expected %0d: %s", p.vc, class_vc(1, p.dest, cfg.vc_enable[4]), p.describe()));
      for (int i = 0; i < neighbour_requests[side].size(); i++) begin
        if (neighbour_requests[side][i].src_node == p.dest) begin
          if (neighbour_requests[side][i].tag == p.tag) begin
            index = i;
            break;
          end
          if (!neighbour_requests[side][i].may_vanish && !neighbour_requests[side][i].abandoned) begin
            fail($sformatf("response out of order or wrong tag: %s, oldest tag %0h", p.describe(),
                           neighbour_requests[side][i].tag));
            index = -2;
            break;
          end
        end
      end
      if (index == -1) begin
        fail($sformatf("response matches no request: %s", p.describe()));
        return;
      end
      if (index < 0) return;
      r = neighbour_requests[side][index];
      for (int i = index - 1; i >= 0; i--) begin
        if (neighbour_requests[side][i].src_node == p.dest) neighbour_requests[side].delete(i);
      end
      index = 0;
      for (int i = 0; i < neighbour_requests[side].size(); i++) if (neighbour_requests[side][i] == r) index = i;
      neighbour_requests[side].delete(index);
      if (r.abandoned) return;
      rebind(r, (p.poisoned || p.status == ST_SLVERR) && r.may_fail);
      r.response_seen = 1;
      responses_checked++;
      if (p.poisoned) begin
        if (!r.may_fail) fail($sformatf("poisoned response: %s", p.describe()));
        return;
      end
      if (p.opcode != (r.write ? OP_WRITE_ACK : OP_READ_RESP))
        fail($sformatf("response opcode %0d for a %s", p.opcode, r.describe()));
      if (p.line_address != r.line_address) fail($sformatf("response line differs: %s for %s", p.describe(), r.describe()));
      if (r.poisoned) begin
        if (p.status != ST_SLVERR) fail($sformatf("poisoned request answered %s: %s", status_name(p.status), p.describe()));
      end else if (r.answered) begin
        if (p.status != r.status && !(r.may_fail && p.status == ST_SLVERR)) swap_answer(r, p.status);
        if (p.status != r.status && !(r.may_fail && p.status == ST_SLVERR))
          fail($sformatf("response status %s, expected %s: %s", status_name(p.status), status_name(r.status), p.describe()));
        if (!r.write && p.status == ST_OKAY && p.data !== r.rdata)
          fail($sformatf("response data differs: %s", p.describe()));
      end else if (!(r.may_fail && p.status == ST_SLVERR) && !(r.lost_after_ack && p.status == ST_OKAY)) begin
        fail($sformatf("response %s before the controller answered: %s", status_name(p.status), p.describe()));
      end
      if (p.opcode == OP_READ_RESP && p.status != ST_OKAY && p.data !== '0)
        fail($sformatf("read response data not zero with status %s: %s", status_name(p.status), p.describe()));
    endfunction

    // Serialization at a memory: find the request that a memory saw
    function noc_request match_request(int node, bit write, logic [33:0] line_address, line_t data, line_strobe_t strobe,
                                       int src_node, string where);
      int chosen = -1;
      int fallback = -1;
      int untwinned = -1;
      noc_request r;
      noc_request passed[$];

      // Requests that must arrive are preferred to those that a reset or fence may have lost.
      // Within each, a request whose stream has no earlier request that may have vanished
      // comes first: two sources may read one line, and the command is then taken as the one
      // that needs no earlier request of its stream to have been lost.
      for (int pass = 0; pass < 4 && chosen < 0; pass++) begin
        for (int i = 0; i < pending.size(); i++) begin
          r = pending[i];
          if (!(r.dest == node || r.alternate_dest == node)) continue;
          if (r.write != write || r.line_address != line_address) continue;
          if (src_node >= 0 && r.src_node != 6'(src_node)) continue;
          if (write && !same_write(r, data, strobe)) continue;
          if (pass < 2 && r.may_vanish) continue;
          if (!order_ok(i, node)) begin
            if (fallback < 0 && blockers_twinned(i, node)) fallback = i;
            if (untwinned < 0) untwinned = i;
            continue;
          end
          if (pass % 2 == 0 && passes_vanishing(i, node)) continue;
          chosen = i;
          break;
        end
      end
      if (fallback < 0) fallback = untwinned;
      if (chosen < 0 && fallback >= 0) begin
        r = pending[fallback];
        while (!order_ok(index_of(r), node)) begin
          if (!swap_twin(first_blocker(index_of(r), node))) break;
        end
        chosen = index_of(r);
        if (!order_ok(chosen, node))
          fail($sformatf("%s: %s overtook %s of its source", where, r.describe(), first_blocker(chosen, node).describe()));
      end
      if (chosen < 0) return null;

      // An older request of the stream for the same line, which a reset may have lost, can
      // instead have been held in a fabric slice across the reset and sent late. Its command
      // comes first then, so it takes this one. Should it have been lost after all, swap_twin
      // gives the command back when the newer request blocks its stream.
      chosen = older_twin(chosen, node);
      r = pending[chosen];
      pending.delete(chosen);

      // Earlier requests of the stream that may vanish are taken as lost, unless another
      // source's request for the same line was given a command that may have been theirs
      for (int i = chosen - 1; i >= 0; i--) begin
        if (same_stream(pending[i], r, node) && pending[i].may_vanish) passed.push_back(pending[i]);
      end
      foreach (passed[k]) begin
        if (!swap_twin(passed[k])) begin
          pending.delete(index_of(passed[k]));
          passed[k].passed_by = r;
          presumed_lost.push_back(passed[k]);
          if (presumed_lost.size() > 256) void'(presumed_lost.pop_front());
        end
      end
      r.serialized = 1;
      r.dest = node;
      r.alternate_dest = -1;
      if (node == int'(MEM_NODE)) begin
        served_log.push_back(r);
        if (served_log.size() > 512) void'(served_log.pop_front());
      end
      return r;
    endfunction

    // Whether an earlier request of the stream, which a reset or fence may have lost, would
    // have to be taken as lost if this one were served now
    function bit passes_vanishing(int index, int node);
      for (int i = 0; i < index; i++) begin
        if (same_stream(pending[i], pending[index], node) && pending[i].may_vanish) return 1;
      end
      return 0;
    endfunction

    function int index_of(noc_request r);
      foreach (pending[i]) if (pending[i] == r) return i;
      return -1;
    endfunction

    function int older_twin(int index, int node);
      noc_request r = pending[index];
      for (int i = 0; i < index; i++) begin
        if (same_stream(pending[i], r, node) && pending[i].may_vanish && pending[i].line_address == r.line_address &&
            (!r.write || same_write(pending[i], r.wdata, r.wstrobe))) return i;
      end
      return index;
    endfunction

    function bit blockers_twinned(int index, int node);
      for (int i = 0; i < index; i++) begin
        if (same_stream(pending[i], pending[index], node) && !pending[i].may_vanish && !has_twin(pending[i])) return 0;
      end
      return 1;
    endfunction

    function noc_request first_blocker(int index, int node);
      for (int i = 0; i < index; i++) begin
        if (same_stream(pending[i], pending[index], node) && !pending[i].may_vanish) return pending[i];
      end
      return null;
    endfunction

    // A twin of the same source is an older request that a reset may have lost
    function bit is_twin(noc_request twin, noc_request blocker);
      if (twin.source == blocker.source && !(twin.may_vanish && twin.issue_number < blocker.issue_number)) return 0;
      if (twin.write != blocker.write || twin.line_address != blocker.line_address ||
          twin.dest != blocker.dest || (twin.response_seen && twin.write)) return 0;
      return !twin.write || same_write(twin, blocker.wdata, blocker.wstrobe);
    endfunction

    function bit has_twin(noc_request blocker);
      foreach (served_log[n]) if (is_twin(served_log[n], blocker)) return 1;
      return 0;
    endfunction

    // A command earlier taken for another source's request on the same line may have been
    // this one's: give the blocking request that command, and put the other back
    function bit swap_twin(noc_request blocker);
      if (blocker == null) return 0;
      for (int n = served_log.size() - 1; n >= 0; n--) begin
        if (!is_twin(served_log[n], blocker)) continue;
        give_command(n, blocker);
        return 1;
      end
      return 0;
    endfunction

    // The blocking request takes the command of served_log[n], and that command's request goes back
    function void give_command(int n, noc_request blocker);
      noc_request twin = served_log[n];
      blocker.serialized = 1;
      blocker.answered = twin.answered;
      blocker.status = twin.status;
      blocker.rdata = twin.rdata;
      twin.serialized = 0;
      twin.answered = 0;
      // The twin's own command is still to come, unless its response has been seen
      if (twin.response_seen) twin.may_vanish = 1;
      foreach (mc_tag_owner[tag]) if (mc_tag_owner[tag] == twin) mc_tag_owner[tag] = blocker;
      foreach (answered_pool[i]) if (answered_pool[i] == twin) answered_pool[i] = blocker;
      served_log[n] = blocker;
      pending.delete(index_of(blocker));
      requeue(twin);
    endfunction

    // A command that matches no request may be that of a request taken as lost when another
    // source's request for the same line was served. If a request waiting now can take that
    // command instead, the choice is undone: the waiting request takes it, the served one
    // goes back, and every request that its choice took as lost is waiting again.
    function bit revive_lost(bit write, logic [33:0] line_address, line_t data, line_strobe_t strobe);
      noc_request lost;
      noc_request served;
      int slot;
      for (int k = presumed_lost.size() - 1; k >= 0; k--) begin
        lost = presumed_lost[k];
        if (lost.write != write || lost.line_address != line_address) continue;
        if (write && !same_write(lost, data, strobe)) continue;
        served = lost.passed_by;
        slot = -1;
        foreach (served_log[n]) if (served_log[n] == served) slot = n;
        if (slot < 0 || !served.serialized || served.response_seen) continue;
        foreach (pending[i]) begin
          if (pending[i].source == served.source || !is_twin(served, pending[i])) continue;
          if (trace) $display("%0t model: %s takes the command of %s, and %s waits again", $time,
                              pending[i].describe(), served.describe(), lost.describe());
          give_command(slot, pending[i]);
          for (int j = presumed_lost.size() - 1; j >= 0; j--) begin
            if (presumed_lost[j].passed_by != served) continue;
            requeue(presumed_lost[j]);
            presumed_lost.delete(j);
          end
          return 1;
        end
      end
      return 0;
    endfunction

    // Put a request back into the pending list at its place in issue order
    function void requeue(noc_request r);
      int position = pending.size();
      foreach (pending[i]) begin
        if (pending[i].issue_number > r.issue_number) begin
          position = i;
          break;
        end
      end
      pending.insert(position, r);
    endfunction

    function bit same_write(noc_request r, line_t data, line_strobe_t strobe);
      if (r.wstrobe != strobe) return 0;
      for (int b = 0; b < 64; b++) begin
        if (strobe[b] && r.wdata[8*b +: 8] != data[8*b +: 8]) return 0;
      end
      return 1;
    endfunction

    // Requests from one port to one destination arrive in issue order, reads and writes apart
    function bit same_stream(noc_request a, noc_request b, int node);
      if (a.source != b.source || a.src_node != b.src_node) return 0;
      if (!(a.dest == node || a.alternate_dest == node)) return 0;
      // A request that may take either map has no known destination to be ordered at
      if (a.alternate_dest >= 0) return 0;
      if (a.source >= 4) return 1;

      // A fabric port's reads and writes are ordered apart, as AXI orders them
      return a.write == b.write;
    endfunction

    function bit order_ok(int index, int node);
      for (int i = 0; i < index; i++) begin
        if (same_stream(pending[i], pending[index], node) && !pending[i].may_vanish) return 0;
      end
      return 1;
    endfunction

    // Controller port events, in the controller's issue order
    function void mc_read(logic [33:0] line_address, int tag);
      noc_request r = match_request(MEM_NODE, 0, line_address, '0, '0, -1, "controller read");
      if (r == null && revive_lost(0, line_address, '0, '0))
        r = match_request(MEM_NODE, 0, line_address, '0, '0, -1, "controller read");
      if (r == null) begin
        fail($sformatf("controller read of line %0h (tag %0d) matches no request", line_address, tag));
        mc_tag_owner[tag] = null;
        return;
      end
      r.rdata = read_line(MEM_NODE, line_address);
      mc_tag_owner[tag] = r;
      if (trace) $display("%0t model: tag %0d read is %s", $time, tag, r.describe());
    endfunction

    function void mc_read_done(int tag, bit error);
      noc_request r;
      if (!mc_tag_owner.exists(tag)) return;
      r = mc_tag_owner[tag];
      mc_tag_owner.delete(tag);
      if (r == null) return;
      r.answered = 1;
      r.status = error ? ST_SLVERR : ST_OKAY;
      if (r.poisoned) r.status = ST_SLVERR;
      note_answered(r);
    endfunction

    function void mc_write(logic [33:0] line_address, line_t data, line_strobe_t strobe);
      noc_request r = match_request(MEM_NODE, 1, line_address, data, strobe, -1, "controller write");
      if (r == null && revive_lost(1, line_address, data, strobe))
        r = match_request(MEM_NODE, 1, line_address, data, strobe, -1, "controller write");
      write_line(MEM_NODE, line_address, data, strobe);
      if (r == null) begin
        fail($sformatf("controller write of line %0h strobe %h matches no request", line_address, strobe));
        foreach (pending[i]) begin
          if (pending[i].write && (pending[i].line_address == line_address || same_write(pending[i], data, strobe)))
            $display("  pending %s, strobe %h, data %s", pending[i].describe(), pending[i].wstrobe,
                     same_write(pending[i], data, strobe) ? "the same" : "different");
        end
        return;
      end
      r.answered = 1;
      r.status = ST_OKAY;
      note_answered(r);
    endfunction

    // A neighbour memory took a request; returns its response packet, or null
    function noc_packet remote_request(int side, noc_packet p, bit poison_response, longint cycle = -1);
      noc_request r;
      noc_packet response;
      bit write = p.opcode == OP_WRITE_REQ;
      int router = int'(p.src[2:0]);
      check_count++;
      if (p.src[5:3] != SEG_ID || router > 3) begin
        fail($sformatf("request from an unexpected source: %s", p.describe()));
        return null;
      end
      if (cycle >= 0) check_tag_free(p.src, p.tag, cycle, router);
      if (p.dest[2:0] != LOCAL_MEM) fail($sformatf("request to a remote node that is not a memory: %s", p.describe()));
      if (p.vc != class_vc(0, p.dest, cfg.vc_enable[router]) && !remap_window)
        fail($sformatf("request on VC %0d, expected %0d: %s", p.vc, class_vc(0, p.dest, cfg.vc_enable[router]), p.describe()));
      r = match_request(int'(p.dest), write, p.line_address, p.data, p.strobe, int'(p.src), "remote memory");
      if (r == null && p.poisoned) begin
        foreach (pending[i]) begin
          if (pending[i].src_node == p.src && pending[i].line_address == p.line_address && pending[i].write == write &&
              (pending[i].dest == int'(p.dest) || pending[i].alternate_dest == int'(p.dest))) begin
            r = pending[i];
            pending.delete(i);
            break;
          end
        end
      end
      if (r == null) begin
        fail($sformatf("remote memory got a request that matches none issued: %s", p.describe()));
        return null;
      end
      response = new();
      response.dest = p.src;
      response.src = p.dest;
      response.opcode = write ? OP_WRITE_ACK : OP_READ_RESP;
      response.tag = p.tag;
      response.line_address = p.line_address;
      response.strobe = '0;
      response.vc = class_vc(1, response.dest, '1);
      response.data = '0;
      r.serialized = 1;
      r.dest = int'(p.dest);
      if (p.poisoned) begin
        response.status = ST_SLVERR;
      end else begin
        response.status = ST_OKAY;
        if (write) write_line(p.dest, p.line_address, p.data, p.strobe);
        else response.data = read_line(p.dest, p.line_address);
      end
      r.rdata = response.data;
      r.status = response.status;
      if (poison_response && !write) begin
        response.cut_after = 2;
        r.status = ST_SLVERR;
      end
      r.answered = 1;
      response.build();
      if (cycle >= 0) begin
        r.wire_tag = p.tag;
        r.wire_cycle = cycle;
        r.wire_response = response;
        remote_live.push_back(r);
      end
      return response;
    endfunction

    // Packets that pass through from one edge to the other
    function void pass_issue(int side, noc_packet p);
      int exit_side = p.opcode == OP_CONFIG ? 1 - side : cfg.exit_of(side, p.dest);
      if (exit_side != SIDE_WEST && exit_side != SIDE_EAST) return;
      pass_expected[exit_side].push_back(p);
      pass_may_vanish[exit_side].push_back(1'b0);
    endfunction

    function void pass_arrive(int side, noc_packet p);
      int index = -1;
      noc_packet e;
      check_count++;
      for (int i = 0; i < pass_expected[side].size(); i++) begin
        e = pass_expected[side][i];
        if (e.src == p.src && e.dest == p.dest) begin
          if (e.tag == p.tag && e.opcode == p.opcode) begin
            index = i;
            break;
          end
          if (!pass_may_vanish[side][i]) begin
            fail($sformatf("pass-through packet out of order at side %0d: %s, expected tag %0h", side, p.describe(), e.tag));
            index = i;
            break;
          end
        end
      end
      if (index < 0) begin
        fail($sformatf("packet at side %0d matches nothing sent: %s", side, p.describe()));
        return;
      end
      e = pass_expected[side][index];
      if (p.vc != e.vc) fail($sformatf("pass-through VC changed from %0d: %s", e.vc, p.describe()));
      if (p.poisoned) begin
        pass_cut++;
        if (!pass_may_vanish[side][index] && e.cut_after < 0) fail($sformatf("pass-through packet cut: %s", p.describe()));
        for (int k = 0; k + 1 < p.flits.size(); k++) begin
          if (p.flits[k] !== e.flits[k]) fail($sformatf("cut pass-through flit %0d differs: %s", k, p.describe()));
        end
      end else begin
        pass_delivered++;
        if (e.cut_after >= 0) fail($sformatf("pass-through packet sent cut arrived whole: %s", p.describe()));
        if (p.flits.size() != e.flits.size()) fail($sformatf("pass-through length differs: %s", p.describe()));
        else begin
          foreach (p.flits[k]) begin
            if (p.flits[k] !== e.flits[k])
              fail($sformatf("pass-through flit %0d differs: %s got %h expected %h", k, p.describe(), p.flits[k], e.flits[k]));
          end
        end
      end
      for (int i = index; i >= 0; i--) begin
        if (pass_expected[side][i].src == p.src && pass_expected[side][i].dest == p.dest) begin
          pass_expected[side].delete(i);
          pass_may_vanish[side].delete(i);
        end
      end
    endfunction

    // Everything still expected at one edge may be dropped or cut
    function void pass_relax(int side);
      for (int i = 0; i < pass_may_vanish[side].size(); i++) pass_may_vanish[side][i] = 1;
    endfunction

    function void pass_relax_from(int from_side);
      for (int i = 0; i < pass_expected[1-from_side].size(); i++) begin
        if (pass_expected[1-from_side][i].source_side == from_side) pass_may_vanish[1-from_side][i] = 1;
      end
    endfunction

    // One-sided resets
    function void relax_fabric(bit abandon);
      for (int p = 0; p < 4; p++) begin
        for (int id = 0; id < 16; id++) begin
          for (int k = 0; k < reads[p][id].size(); k++) relax_txn(reads[p][id][k], abandon);
          for (int k = 0; k < writes[p][id].size(); k++) relax_txn(writes[p][id][k], abandon);
          if (abandon) begin
            reads[p][id].delete();
            writes[p][id].delete();
          end
        end
        if (abandon) mid_line_id[p] = -1;
      end
    endfunction

    function void relax_txn(axi_txn t, bit abandon);
      t.relaxed = 1;
      foreach (t.lines[k]) begin
        t.lines[k].may_fail = 1;
        if (!t.lines[k].serialized) t.lines[k].may_vanish = 1;
        if (abandon) t.lines[k].abandoned = 1;
      end
    endfunction

    function void noc_reset();
      relax_fabric(0);
      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < neighbour_requests[side].size(); i++) begin
          neighbour_requests[side][i].may_vanish = 1;
          neighbour_requests[side][i].may_fail = 1;
          neighbour_requests[side][i].abandoned = 1;
        end
        pass_relax(side);
      end
      foreach (pending[i]) pending[i].may_vanish = 1;
      cfg.reset();
      cfg_before = cfg.copy();
    endfunction

    function void fab_reset();
      relax_fabric(1);
    endfunction

    // A write whose command and both beats the controller had taken is acknowledged OKAY, yet
    // the controller's reset drops it unwritten
    function void mc_reset();
      foreach (pending[i]) begin
        if (pending[i].dest == int'(MEM_NODE)) begin
          pending[i].may_fail = 1;
          pending[i].may_vanish = 1;
          if (pending[i].write) pending[i].lost_after_ack = 1;
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int id = 0; id < 16; id++) begin
          for (int k = 0; k < reads[p][id].size(); k++) relax_memory_lines(reads[p][id][k]);
          for (int k = 0; k < writes[p][id].size(); k++) relax_memory_lines(writes[p][id][k]);
        end
      end
      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < neighbour_requests[side].size(); i++) neighbour_requests[side][i].may_fail = 1;
      end
      mc_tag_owner.delete();
    endfunction

    function void relax_memory_lines(axi_txn t);
      foreach (t.lines[k]) begin
        if (t.lines[k].dest == int'(MEM_NODE)) begin
          t.lines[k].may_fail = 1;
          if (!t.lines[k].serialized) t.lines[k].may_vanish = 1;
        end
      end
    endfunction

    // A neighbour segment resets: its memory forgets what it owes and its own requests are given up
    function void neighbour_reset(int side);
      for (int p = 0; p < 4; p++) begin
        for (int id = 0; id < 16; id++) begin
          for (int k = 0; k < reads[p][id].size(); k++) relax_side_lines(reads[p][id][k], side);
          for (int k = 0; k < writes[p][id].size(); k++) relax_side_lines(writes[p][id][k], side);
        end
      end
      for (int i = 0; i < neighbour_requests[side].size(); i++) begin
        neighbour_requests[side][i].may_vanish = 1;
        neighbour_requests[side][i].may_fail = 1;
        neighbour_requests[side][i].abandoned = 1;
      end
      pass_relax(side);
      pass_relax_from(side);
    endfunction

    // A fence on the path back to a neighbour: its requests may be cut, lost or refused
    function void relax_neighbour(int side);
      for (int i = 0; i < neighbour_requests[side].size(); i++) begin
        neighbour_requests[side][i].may_vanish = 1;
        neighbour_requests[side][i].may_fail = 1;
      end
    endfunction

    function void relax_side_lines(axi_txn t, int side);
      foreach (t.lines[k]) begin
        if (t.lines[k].dest >= 0 && node_side(6'(t.lines[k].dest)) == side) begin
          t.lines[k].may_fail = 1;
          if (!t.lines[k].serialized) t.lines[k].may_vanish = 1;
        end
      end
    endfunction

    // Requests that a test lets time out
    function void allow_timeout_dest(int node);
      for (int p = 0; p < 4; p++) begin
        for (int id = 0; id < 16; id++) begin
          for (int k = 0; k < reads[p][id].size(); k++) allow_timeout_txn(reads[p][id][k], node);
          for (int k = 0; k < writes[p][id].size(); k++) allow_timeout_txn(writes[p][id][k], node);
        end
      end
    endfunction

    function void allow_timeout_txn(axi_txn t, int node);
      foreach (t.lines[k]) begin
        if (t.lines[k].dest == node || node < 0) begin
          t.lines[k].may_fail = 1;
          if (!t.lines[k].serialized) t.lines[k].may_vanish = 1;
        end
      end
    endfunction

    // Outstanding work
    function int fabric_outstanding();
      int count = 0;
      for (int p = 0; p < 4; p++) begin
        for (int id = 0; id < 16; id++) count += reads[p][id].size() + writes[p][id].size();
      end
      return count;
    endfunction

    function int port_outstanding(int port);
      int count = 0;
      for (int id = 0; id < 16; id++) count += reads[port][id].size() + writes[port][id].size();
      return count;
    endfunction

    function int neighbour_outstanding();
      int count = 0;
      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < neighbour_requests[side].size(); i++) if (!neighbour_requests[side][i].may_vanish) count++;
      end
      return count;
    endfunction

    function int pass_outstanding();
      int count = 0;
      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < pass_may_vanish[side].size(); i++) if (!pass_may_vanish[side][i]) count++;
      end
      return count;
    endfunction

    function int outstanding();
      return fabric_outstanding() + neighbour_outstanding() + pass_outstanding();
    endfunction

    // What may still be missing after a test drains
    function void forget_optional();
      for (int side = 0; side < 2; side++) begin
        for (int i = neighbour_requests[side].size() - 1; i >= 0; i--) begin
          if (neighbour_requests[side][i].may_vanish) neighbour_requests[side].delete(i);
        end
        for (int i = pass_expected[side].size() - 1; i >= 0; i--) begin
          if (pass_may_vanish[side][i]) begin
            pass_expected[side].delete(i);
            pass_may_vanish[side].delete(i);
          end
        end
      end
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].may_vanish || pending[i].abandoned) pending.delete(i);
      end
    endfunction

    function void report_outstanding();
      for (int p = 0; p < 4; p++) begin
        for (int id = 0; id < 16; id++) begin
          for (int k = 0; k < reads[p][id].size(); k++) fail($sformatf("no response: %s (%0d beats of %0d)", reads[p][id][k].describe(),
                                                   reads[p][id][k].beat_done, reads[p][id][k].beats));
          for (int k = 0; k < writes[p][id].size(); k++) fail($sformatf("no response: %s", writes[p][id][k].describe()));
        end
      end
      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < neighbour_requests[side].size(); i++)
          if (!neighbour_requests[side][i].may_vanish)
            fail($sformatf("no response at side %0d: %s tag %0h", side, neighbour_requests[side][i].describe(),
                           neighbour_requests[side][i].tag));
        for (int i = 0; i < pass_expected[side].size(); i++)
          if (!pass_may_vanish[side][i])
            fail($sformatf("pass-through packet lost at side %0d: %s", side, pass_expected[side][i].describe()));
      end
      foreach (pending[i]) begin
        if (!pending[i].may_vanish && !pending[i].abandoned && !pending[i].serialized)
          fail($sformatf("request never reached a memory: %s", pending[i].describe()));
      end
    endfunction
  endclass

  // A packet that the router must pass from one of its inputs to one of its outputs
  class noc_router_expect;
    noc_packet packet;
    int input_port;
    bit optional;
    int cut_at = -1;
    longint head_cycle;
    int received;
  endclass

  // The router at its own pins. A packet leaves by the output that the route table gives
  // for its destination, on its own VC, and packets from one input and VC to one output
  // keep their order. Requests of the fabric port are handed to the scoreboard's remote
  // memory, whose responses the bench sends back.
  class noc_router_model;
    int router;
    logic [5:0] own_node;
    noc_model top;
    noc_router_expect expected[4][NUM_VCS][$];
    noc_router_expect receiving[4][NUM_VCS];
    noc_packet fabric_request[4][NUM_VCS];
    noc_packet responses[$];
    bit input_blocked[4];
    bit output_blocked[4];
    int poison_response_percent;

    // Figures
    int packets_passed;
    int packets_cut;
    int packets_lost;
    int fabric_requests;
    longint last_latency = -1;
    longint max_latency;

    function new(int router);
      this.router = router;
      own_node = {SEG_ID, 3'(router)};
      top = model_instance();
    endfunction

    // Configuration packets pass between the two links and are never routed by the table
    function int output_of(int input_port, noc_packet p);
      if (p.opcode == OP_CONFIG) begin
        if (input_port == int'(PORT_OUTER)) return int'(PORT_INNER);
        if (input_port == int'(PORT_INNER)) return int'(PORT_OUTER);
        return -1;
      end
      return int'(top.cfg.route[router][p.dest]);
    endfunction

    // The head of a packet enters an input
    function void send(int input_port, noc_packet p, longint cycle, int cut_at = -1);
      noc_router_expect e;
      int out_port = output_of(input_port, p);
      if (out_port < 0 || out_port == int'(PORT_FAB)) return;
      e = new();
      e.packet = p;
      e.input_port = input_port;
      e.cut_at = cut_at;
      e.head_cycle = cycle;
      e.optional = input_blocked[input_port] || output_blocked[out_port];
      expected[out_port][p.vc].push_back(e);
    endfunction

    // Packets that a fence, a reset or a time-out may drop or cut
    function void relax_input(int input_port);
      for (int o = 0; o < 4; o++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          foreach (expected[o][v][i]) if (expected[o][v][i].input_port == input_port) expected[o][v][i].optional = 1;
          if (receiving[o][v] != null && receiving[o][v].input_port == input_port) receiving[o][v].optional = 1;
        end
      end
    endfunction

    function void relax_output(int out_port);
      for (int v = 0; v < NUM_VCS; v++) begin
        foreach (expected[out_port][v][i]) expected[out_port][v][i].optional = 1;
        if (receiving[out_port][v] != null) receiving[out_port][v].optional = 1;
      end
    endfunction

    function void relax_all();
      for (int p = 0; p < 4; p++) relax_output(p);
    endfunction

    // The sender stopped a packet part way: its input closes it with a poisoned tail
    function void cut_packet(int input_port, noc_packet p);
      for (int o = 0; o < 4; o++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          foreach (expected[o][v][i]) if (expected[o][v][i].packet == p) expected[o][v][i].optional = 1;
          if (receiving[o][v] != null && receiving[o][v].packet == p) receiving[o][v].optional = 1;
        end
      end
    endfunction

    // The receiver behind an output went down and forgot what it held
    function void forget_output(int out_port);
      for (int v = 0; v < NUM_VCS; v++) begin
        if (receiving[out_port][v] != null) packets_lost++;
        receiving[out_port][v] = null;
        fabric_request[out_port][v] = null;
      end
    endfunction

    // A flit at an output pin
    function void arrive(int out_port, flit_t flit, longint cycle);
      int v = int'(flit[F_VC_HI:F_VC_LO]);
      noc_router_expect e;
      noc_packet p;
      int index = -1;
      check_count++;
      if ($isunknown(flit[FLIT_W-1:PAYLOAD_W]) || (flit[F_HEAD] && $isunknown(flit)))
        fail($sformatf("output %0d: flit with unknown control or header bits: %h", out_port, flit));
      if (flit[138:128] != '0) fail($sformatf("output %0d: reserved flit bits set: %h", out_port, flit));
      if (flit[F_POISON] && (!flit[F_TAIL] || flit[F_HEAD])) fail($sformatf("output %0d: poison off a tail: %h", out_port, flit));
      if (v >= NUM_VCS) begin
        fail($sformatf("output %0d: flit on VC %0d", out_port, v));
        return;
      end

      if (flit[F_HEAD]) begin
        if (receiving[out_port][v] != null || fabric_request[out_port][v] != null) begin
          fail($sformatf("output %0d: head on VC %0d inside an open packet", out_port, v));
          receiving[out_port][v] = null;
          fabric_request[out_port][v] = null;
        end
        foreach (expected[out_port][v][i]) begin
          if (expected[out_port][v][i].packet.flits[0] === flit) begin
            index = i;
            break;
          end
        end
        if (index >= 0) begin
          e = expected[out_port][v][index];
          for (int i = index - 1; i >= 0; i--) begin
            if (expected[out_port][v][i].input_port != e.input_port) continue;
            if (!expected[out_port][v][i].optional)
              fail($sformatf("output %0d: %s from input %0d overtook %s", out_port, e.packet.describe(), e.input_port,
                             expected[out_port][v][i].packet.describe()));
            packets_lost++;
            expected[out_port][v].delete(i);
            index--;
          end
          expected[out_port][v].delete(index);
          last_latency = cycle - e.head_cycle;
          if (last_latency > max_latency) max_latency = last_latency;
          e.received = 1;
          receiving[out_port][v] = e;
          if (flit[F_TAIL]) finish(out_port, v, 0);
          return;
        end
        p = new();
        p.parse_head(flit);
        if (p.src == own_node && (p.opcode == OP_READ_REQ || p.opcode == OP_WRITE_REQ)) begin
          p.flits.push_back(flit);
          fabric_request[out_port][v] = p;
          if (flit[F_TAIL]) finish_request(out_port, v, cycle);
          return;
        end
        fail($sformatf("output %0d: packet that no input sent there: %s", out_port, p.describe()));
        return;
      end

      if (receiving[out_port][v] != null) begin
        e = receiving[out_port][v];
        if (flit[F_POISON]) begin
          if (!e.optional && e.cut_at != e.received)
            fail($sformatf("output %0d: %s cut after %0d flits", out_port, e.packet.describe(), e.received));
          if (flit !== poison_flit(v)) fail($sformatf("output %0d: poisoned tail is not bare: %h", out_port, flit));
          finish(out_port, v, 1);
          return;
        end
        if (e.cut_at == e.received) fail($sformatf("output %0d: %s not closed at its cut", out_port, e.packet.describe()));
        if (e.received >= e.packet.flits.size() || flit !== e.packet.flits[e.received]) begin
          fail($sformatf("output %0d: flit %0d of %s differs: %h", out_port, e.received, e.packet.describe(), flit));
          receiving[out_port][v] = null;
          return;
        end
        e.received++;
        if (flit[F_TAIL]) finish(out_port, v, 0);
        return;
      end

      if (fabric_request[out_port][v] != null) begin
        p = fabric_request[out_port][v];
        p.flits.push_back(flit);
        if (flit[F_POISON]) p.poisoned = 1;
        else if (flit[F_TAIL] != (p.flits.size() == 5))
          fail($sformatf("output %0d: tail bit %0d on flit %0d of %s", out_port, flit[F_TAIL], p.flits.size() - 1, p.describe()));
        if (flit[F_TAIL]) finish_request(out_port, v, cycle);
        return;
      end

      fail($sformatf("output %0d: data flit on VC %0d with no open packet: %h", out_port, v, flit));
    endfunction

    function void finish(int out_port, int v, bit poisoned);
      noc_router_expect e = receiving[out_port][v];
      receiving[out_port][v] = null;
      if (poisoned) packets_cut++;
      else packets_passed++;
      if (!poisoned && e.cut_at >= 0) fail($sformatf("output %0d: %s should have been cut", out_port, e.packet.describe()));
    endfunction

    // A request of the fabric port, answered by the remote memory behind its destination
    function void finish_request(int out_port, int v, longint cycle);
      noc_packet p = fabric_request[out_port][v];
      noc_packet response;
      fabric_request[out_port][v] = null;
      fabric_requests++;
      p.parse_data();
      if (out_port != int'(top.cfg.route[router][p.dest]) && !top.remap_window)
        fail($sformatf("output %0d: fabric request leaves by the wrong port, route gives %0d: %s", out_port,
                       top.cfg.route[router][p.dest], p.describe()));
      response = top.remote_request(0, p, poison_response_percent > 0 && chance(poison_response_percent), cycle);
      if (response != null) responses.push_back(response);
    endfunction

    // What must still arrive
    function int owed();
      int count = 0;
      for (int o = 0; o < 4; o++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          foreach (expected[o][v][i]) if (!expected[o][v][i].optional) count++;
          if (receiving[o][v] != null) count++;
        end
      end
      return count;
    endfunction

    function void forget_optional();
      for (int o = 0; o < 4; o++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          for (int i = expected[o][v].size() - 1; i >= 0; i--) begin
            if (expected[o][v][i].optional) begin
              expected[o][v].delete(i);
              packets_lost++;
            end
          end
        end
      end
    endfunction

    function void report_owed(string what);
      for (int o = 0; o < 4; o++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          foreach (expected[o][v][i]) begin
            if (!expected[o][v][i].optional)
              fail($sformatf("%s: output %0d never sent %s from input %0d", what, o, expected[o][v][i].packet.describe(),
                             expected[o][v][i].input_port));
          end
          if (receiving[o][v] != null)
            fail($sformatf("%s: output %0d left %s open after %0d flits", what, o, receiving[o][v].packet.describe(),
                           receiving[o][v].received));
        end
      end
    endfunction
  endclass

  noc_model shared_model;

  // Benches keep their own handle to the one scoreboard
  function automatic noc_model model_instance();
    if (shared_model == null) shared_model = new();
    return shared_model;
  endfunction

  function automatic int errors();
    return error_count;
  endfunction

  function automatic int checks();
    return check_count;
  endfunction

endpackage
