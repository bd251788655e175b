// Bad input for three rules of the reference model: a route changed while a request to its
// node is outstanding, a fabric port's tag sent again while the response with it is due, and
// a write answered with SLVERR sooner after its line was ready than FAB_TIMEOUT allows
module noc_model_rules_tb;
  import noc_pkg::*;
  import noc_model_pkg::*;

  initial begin
    noc_model model = model_instance();
    noc_request request;
    noc_packet packet;
    axi_txn write;
    int errors_before;

    request = new();
    request.source = 0;
    request.src_node = {SEG_ID, 3'd0};
    request.line_address = 34'h10;
    request.dest = int'(MEM_NODE);
    model.pending.push_back(request);
    model.config_write(0, 12'(MEM_NODE), 32'(PORT_INNER));

    request = new();
    request.source = 0;
    request.src_node = {SEG_ID, 3'd0};
    request.line_address = 34'h20;
    request.dest = int'({SEG_ID - 3'd1, LOCAL_MEM});
    model.pending.push_back(request);
    packet = new();
    packet.opcode = OP_READ_REQ;
    packet.dest = {SEG_ID - 3'd1, LOCAL_MEM};
    packet.src = {SEG_ID, 3'd0};
    packet.tag = 13'h4;
    packet.line_address = 34'h20;
    packet.vc = 0;
    void'(model.remote_request(SIDE_WEST, packet, 0, 0));
    void'(model.remote_request(SIDE_WEST, packet, 0, 100));

    // FAB_TIMEOUT 1 on port 1: SLVERR at 296 cycles is allowed, at 196 it is not
    model.config_write(1, 12'h043, 32'd1);
    errors_before = errors();
    write = timeout_write(model, 4'd2, 40'h40, 0);
    model.axi_bresp(1, 4'd2, ST_SLVERR, 300);
    if (errors() != errors_before) fail("a write timed out 296 cycles after its line was ready was refused");
    write = timeout_write(model, 4'd3, 40'h80, 1000);
    model.axi_bresp(1, 4'd3, ST_SLVERR, 1200);

    if (errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors());
    end
    $finish;
  end

  // A two-beat write on port 1 whose beats are taken 2 and 4 cycles after AW
  function automatic axi_txn timeout_write(noc_model model, logic [3:0] id, logic [39:0] address, longint start);
    axi_txn t = new();
    t.port = 1;
    t.write = 1;
    t.id = id;
    t.address = address;
    t.len = 8'd1;
    t.size = 3'd5;
    t.burst = 2'b01;
    for (int beat = 0; beat < 2; beat++) begin
      t.wdata.push_back('0);
      t.wstrb.push_back(32'hffff_ffff);
    end
    model.axi_issue(t, start);
    model.axi_wbeat(t, 0, start + 2);
    model.axi_wbeat(t, 1, start + 4);
    t.w_done = 1;
    return t;
  endfunction

endmodule
