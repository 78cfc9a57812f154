// ---------------------------------------------------------------------------
// ftu_held_check.sv : held data of one handshake crossing
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

// The source side loads the data with or before the signal that announces it,
// and the target side takes it through a two-flop synchronizer of that
// signal. The data must not change from the announcement until the target's
// synchronizer has drained, and the target must never act on data that
// changed after its synchronizer first stage sampled the announcement.
module ftu_held_check #(
  parameter int    WIDTH  = 32,
  parameter string NAME   = "held data",
  parameter string TARGET = "target"
) (
  input logic             source_clk,
  input logic             target_clk,
  input logic             target_reset,
  input logic [WIDTH-1:0] data,
  input logic             announce,
  input logic             sync_stage,
  input logic             sync_out,
  input longint           edge_count
);

  int      errors = 0;
  int      handshakes = 0;
  int      excused = 0;
  bit      busy = 1'b0;
  logic    announce_last = 1'b0;
  realtime source_edge = 0.0;
  realtime target_edge = 0.0;
  realtime target_edge_before = 0.0;
  realtime changed_at = -1.0;
  realtime reported_at = -1.0;

  logic [WIDTH-1:0] data_last;

  function automatic void violation(string message);
    errors++;
    if (errors <= 10)
      $display("TEST FAIL edge %0d: %s %s", edge_count, NAME, message);
  endfunction

  // source side, after its edge
  always @(posedge source_clk)
    source_edge = $realtime;

  always @(negedge source_clk) begin
    if (data !== data_last) begin
      changed_at = source_edge;
      if (busy && target_reset === 1'b1)
        excused++;
      else if (busy)
        violation($sformatf("changed from %h to %h while the %s side can still take it",
                            data_last, data, TARGET));
    end
    if (announce === 1'b1 && announce_last !== 1'b1) begin
      busy = 1'b1;
      handshakes++;
    end
    data_last     = data;
    announce_last = announce;
  end

  // target side: a synchronized announcement is acted on at the next edge
  always @(posedge target_clk) begin
    target_edge_before = target_edge;
    target_edge        = $realtime;
  end

  always @(negedge target_clk) begin
    if (sync_out === 1'b1 && target_reset !== 1'b1 && changed_at >= target_edge_before && changed_at >= 0.0
        && changed_at != reported_at) begin
      violation($sformatf("changed at %0.3f ns, within two %s cycles before it can be taken",
                          changed_at, TARGET));
      reported_at = changed_at;
    end
    if (busy && announce !== 1'b1 && sync_stage !== 1'b1 && sync_out !== 1'b1)
      busy = 1'b0;
  end

endmodule
