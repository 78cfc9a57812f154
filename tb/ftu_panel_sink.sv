// ---------------------------------------------------------------------------
// ftu_panel_sink.sv : row strobes, egress monitor and row scoreboard
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_panel_sink (
  input  logic         core_clk,
  input  logic         egr_valid,
  input  logic         egr_sop,
  input  logic         egr_eop,
  input  logic [127:0] egr_data,
  output logic         egr_row_strobe,
  output logic         egr_frame_start
);

  import ftu_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Strobes
  // ---------------------------------------------------------------------------

  int     strobes_sent = 0;
  longint strobe_edges[$];
  longint last_strobe_edge = -100000;

  longint request_edge[$];
  bit     request_frame_start[$];
  int     strobes_requested = 0;
  event   strobe_made;
  event   strobe_done;

  // strobe sampled on edge k; returns at the drive point after edge k
  task automatic strobe_at(longint k, bit frame_start);
    int number;
    if (k <= ftu_tb.drive_edge + 1)
      ftu_tb.fail($sformatf("bench asked for a strobe at edge %0d, too late to drive it", k));
    request_edge.push_back(k);
    request_frame_start.push_back(frame_start);
    number = ++strobes_requested;
    -> strobe_made;
    while (strobes_sent < number)
      @(strobe_done);
  endtask

  // One process drives every strobe for exactly one cycle and steps the model
  // once the edge that sampled it has passed.
  initial begin
    egr_row_strobe  = 1'b0;
    egr_frame_start = 1'b0;
    forever begin
      longint k;
      bit     frame_start;
      while (request_edge.size() == 0)
        @(strobe_made);
      k           = request_edge[0];
      frame_start = request_frame_start[0];
      ftu_tb.wait_edge(k - 1);
      egr_row_strobe  = 1'b1;
      egr_frame_start = frame_start;
      ftu_tb.wait_edge(k);
      egr_row_strobe  = 1'b0;
      egr_frame_start = 1'($urandom % 7 == 0);
      void'(request_edge.pop_front());
      void'(request_frame_start.pop_front());
      strobe_edges.push_back(k);
      last_strobe_edge = k;
      ftu_tb.u_model.strobe(k, frame_start);
      strobes_sent++;
      -> strobe_done;
    end
  end

  // edge of strobe number n, counted from 1, once it is sent or requested
  function automatic longint strobe_edge_of(int n);
    if (n <= strobes_sent)
      return strobe_edges[n - 1];
    return request_edge[n - strobes_sent - 1];
  endfunction

  // egr_frame_start alone on edge k, which is ignored
  task automatic frame_start_alone(longint k);
    ftu_tb.wait_edge(k - 1);
    egr_frame_start = 1'b1;
    ftu_tb.wait_edge(k);
    egr_frame_start = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Expected rows
  // ---------------------------------------------------------------------------

  row_expect expected[$];
  row_expect unresolved[$];
  int        rows_checked = 0;
  longint    beats_checked = 0;
  int        rows_lost_to_reset = 0;

  // throughput window
  longint first_beat_edge = -1;
  longint last_beat_edge = -1;
  longint pixel_beats = 0;

  function automatic void expect_row(row_expect x);
    expected.push_back(x);
  endfunction

  function automatic void figure_reset();
    first_beat_edge = -1;
    last_beat_edge  = -1;
    pixel_beats     = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Packet comparison
  // ---------------------------------------------------------------------------

  function automatic bit fits(row_expect x, ref logic [127:0] rx[$], output string why);
    logic [127:0] header_mask;
    logic [1:0]   got_underrun;
    why = "";
    header_mask = '1;
    for (int eye = 0; eye < 2; eye++)
      if (x.underrun_open[eye])
        header_mask[16 + eye] = 1'b0;
    if (((rx[0] ^ x.words[0]) & header_mask) != '0) begin
      why = $sformatf("row %0d header 0x%032x, expected 0x%032x", x.row, rx[0], x.words[0]);
      return 0;
    end
    got_underrun = rx[0][17:16];
    for (int n = 1; n <= x.lp; n++)
      for (int lane = 0; lane < 4; lane++) begin
        if (got_underrun[lane / 2])
          continue;
        if (rx[n][30*lane +: 30] !== x.words[n][30*lane +: 30]) begin
          why = $sformatf("row %0d beat %0d lane %0d (eye %0d X %0d) pixel 0x%08x, expected 0x%08x",
                          x.row, n, lane, lane / 2, (lane % 2) * x.lp + n - 1,
                          rx[n][30*lane +: 30], x.words[n][30*lane +: 30]);
          return 0;
        end
      end
    return 1;
  endfunction

  // The simulator folds a null test of a class handle wrongly when the test
  // shares a logical operator with other terms, so every such test goes
  // through this function.
  function automatic bit has_other(row_expect x);
    return x.other != null;
  endfunction

  function automatic void check_resolution(row_expect x);
    if (!x.matched[x.use_other ? 1 : 0])
      ftu_tb.fail($sformatf("row %0d (strobe edge %0d) does not show the region set that the commit time calls for: %s",
                            x.row, x.strobe_edge, x.use_other ? x.other.mismatch : x.mismatch));
  endfunction

  function automatic void resolve(row_expect x, bit use_other);
    x.use_other = use_other;
    x.resolved  = 1'b1;
    if (x.received)
      check_resolution(x);
    foreach (unresolved[i])
      if (unresolved[i] == x) begin
        unresolved.delete(i);
        break;
      end
  endfunction

  function automatic void complete(row_expect x, ref logic [127:0] rx[$]);
    logic [31:0] crc;
    string       why;
    bit          ok;

    for (int n = 1; n <= x.lp; n++)
      if (rx[n][127:120] != 8'd0)
        ftu_tb.fail($sformatf("row %0d beat %0d bits [127:120] are 0x%02x", x.row, n, rx[n][127:120]));
    crc = 32'hFFFFFFFF;
    for (int n = 0; n <= x.lp; n++)
      crc = ftu_ref_pkg::crc_beat(crc, rx[n]);
    if (rx[x.lp + 1][127:32] != '0)
      ftu_tb.fail($sformatf("row %0d CRC beat has bits set above [31:0]: 0x%032x", x.row, rx[x.lp + 1]));
    if (rx[x.lp + 1][31:0] != crc)
      ftu_tb.fail($sformatf("row %0d CRC 0x%08x, expected 0x%08x over the beats sent", x.row, rx[x.lp + 1][31:0], crc));

    ok = fits(x, rx, why);
    x.mismatch = why;
    x.matched[0] = ok;
    if (x.other == null) begin
      if (!ok)
        ftu_tb.fail(why);
    end else begin
      x.matched[1] = fits(x.other, rx, x.other.mismatch);
      if (x.matched == 2'b00)
        ftu_tb.fail($sformatf("row %0d matches neither region set: %s / %s", x.row, x.mismatch, x.other.mismatch));
    end
    x.received = 1'b1;
    if (x.resolved && has_other(x))
      check_resolution(x);
    ftu_tb.u_model.row_received(x, rx[0][17:16]);
    rows_checked++;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  bit           in_packet = 1'b0;
  row_expect    current;
  logic [127:0] rx[$];
  longint       reset_edge = -100000;

  function automatic void core_reset(longint r);
    reset_edge = r;
    while (expected.size() > 0 && expected[$].header_edge > r + RESET_GUARD) begin
      void'(expected.pop_back());
      rows_lost_to_reset++;
    end
  endfunction

  // the port as the adapter samples it on edge e
  function automatic void sample(longint e);
    bit lenient;
    lenient = ftu_tb.core_in_reset || e <= reset_edge + RESET_GUARD;

    if (!egr_valid && (egr_data != '0 || egr_sop || egr_eop))
      ftu_tb.fail($sformatf("egress idle with data 0x%032x sop %b eop %b", egr_data, egr_sop, egr_eop));
    if (egr_valid && ftu_tb.core_in_reset && e > reset_edge + RESET_GUARD)
      ftu_tb.fail("egr_valid while core_clk is in reset");

    if (in_packet) begin
      int n;
      n = int'(e - current.header_edge);
      if (!egr_valid) begin
        if (!lenient)
          ftu_tb.fail($sformatf("egr_valid low at beat %0d of row %0d", n, current.row));
        in_packet = 1'b0;
        rows_lost_to_reset++;
      end else begin
        if (egr_sop)
          ftu_tb.fail($sformatf("egr_sop at beat %0d of row %0d", n, current.row));
        if (egr_eop != (n == current.lp + 1))
          ftu_tb.fail($sformatf("egr_eop %b at beat %0d of row %0d (LP %0d)", egr_eop, n, current.row, current.lp));
        rx.push_back(egr_data);
        beats_checked++;
        if (n == current.lp + 1) begin
          in_packet      = 1'b0;
          last_beat_edge = e;
          pixel_beats   += current.lp;
          complete(current, rx);
        end
      end
      if (expected.size() > 0 && expected[0].header_edge <= e)
        ftu_tb.fail($sformatf("row %0d due at edge %0d while row %0d is still being sent",
                              expected[0].row, expected[0].header_edge, current.row));
    end else if (egr_valid) begin
      if (expected.size() == 0 || expected[0].header_edge != e) begin
        ftu_tb.fail($sformatf("egress beat (sop %b, data 0x%032x) with no row due; next row due at edge %0d",
                              egr_sop, egr_data, expected.size() > 0 ? expected[0].header_edge : -1));
        return;
      end
      current = expected.pop_front();
      if (!egr_sop || egr_eop)
        ftu_tb.fail($sformatf("header beat of row %0d with sop %b eop %b", current.row, egr_sop, egr_eop));
      rx.delete();
      rx.push_back(egr_data);
      beats_checked++;
      in_packet = 1'b1;
      if (first_beat_edge < 0)
        first_beat_edge = e;
    end else if (expected.size() > 0 && expected[0].header_edge <= e) begin
      if (!lenient)
        ftu_tb.fail($sformatf("no header at edge %0d for row %0d, strobed at edge %0d (D_ROW %0d)",
                              expected[0].header_edge, expected[0].row, expected[0].strobe_edge, D_ROW));
      void'(expected.pop_front());
      rows_lost_to_reset++;
    end
  endfunction

  // outputs are judged once the power-on reset has acted
  always @(negedge core_clk)
    if (ftu_tb.edge_count + 1 > RESET_GUARD)
      sample(ftu_tb.edge_count + 1);

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  task automatic wait_rows_done(string what);
    longint limit;
    limit = ftu_tb.edge_count + 4000;
    while (expected.size() > 0 || in_packet) begin
      @(posedge core_clk);
      if (ftu_tb.edge_count > limit)
        ftu_tb.fail($sformatf("%s: rows still outstanding", what));
    end
  endtask

  function automatic void finish_check();
    if (expected.size() > 0 || in_packet)
      ftu_tb.fail($sformatf("%0d rows still expected at the end of the run", expected.size() + int'(in_packet)));
    if (unresolved.size() > 0)
      ftu_tb.fail($sformatf("%0d rows with an unresolved region set at the end of the run", unresolved.size()));
  endfunction

endmodule
