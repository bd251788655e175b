// Two-flop synchronizer for the testbench, in place of rtl/noc_sync.sv, whose delay can
// grow by one cycle
//
// A real first flop that samples its input as it changes may settle to the old value, so
// the change reaches q one cycle later. +sync_late=TEXT makes every instance whose path
// contains TEXT take that extra cycle on each change, and +sync_jitter=P makes every
// instance take it on P percent of changes.
module noc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic missed = 1'b0;
  bit late;
  int jitter_percent;

  function automatic bit path_contains(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) return 1;
    end
    return 0;
  endfunction

  initial begin
    string text;
    if ($value$plusargs("sync_late=%s", text)) late = path_contains($sformatf("%m"), text);
    if (!$value$plusargs("sync_jitter=%d", jitter_percent)) jitter_percent = 0;
    if (late) $display("synchronizer %m resolves one cycle late");
  end

  always @(posedge clk) begin
    if (d !== stage1 && !missed && (late || (jitter_percent > 0 && $urandom_range(99) < jitter_percent))) begin
      missed <= 1'b1;
    end else begin
      stage1 <= d;
      missed <= 1'b0;
    end
    q <= stage1;
  end

endmodule
