// Bad input for two rules of the reference model: a route changed while a request to its
// node is outstanding, and a fabric port's tag sent again while the response with it is due
module noc_model_rules_tb;
  import noc_pkg::*;
  import noc_model_pkg::*;

  initial begin
    noc_model model = model_instance();
    noc_request request;
    noc_packet packet;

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

    if (errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors());
    end
    $finish;
  end

endmodule
