// ---------------------------------------------------------------------------
// late48_tb.sv : late periphery row written under the lane reads
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module late48_tb;

  import ftu_ref_pkg::*;

  localparam int FA        = 6;
  localparam int AR        = 8;
  localparam int PF        = 5;
  localparam int LP        = 48;
  localparam int STROBES   = 16;
  localparam int SPACING   = 2000;
  localparam int LATE_EYE  = 1;
  localparam int LATE_ROW  = 3;
  localparam int LATE_Y    = 2;
  localparam int LATE_SLOT = LATE_ROW % 5;
  localparam int WRITE     = 4;

  ftu_directed_host #(.WATCHDOG_NS(40000.0)) host ();

  longint row_edge [AR];
  event   late_strobe;
  bit     late_sent = 1'b0;
  int     held_issues = 0;

  // Issues of the late packet that wait because a lane reads the target
  // slot in the next cycle. These are the ingress's own signals, since the
  // port shows only ing_ready.
  always @(posedge host.core_clk) begin
    if (late_sent
        && host.dut.u_ingress.state == WRITE
        && host.dut.u_ingress.head_valid
        && !host.dut.u_ingress.beat_over
        && host.dut.u_ingress.conflict)
      held_issues++;
  end

  task automatic run_strobes();
    longint next_edge;
    next_edge = host.edge_count + 10;
    for (int row = 0; row < STROBES; row++) begin
      host.strobe_at(next_edge, row == 0);
      if (row >= FA && row < FA + AR)
        row_edge[row - FA] = host.last_strobe_edge;
      if (row == FA + LATE_Y)
        -> late_strobe;
      next_edge = host.last_strobe_edge + SPACING;
    end
  endtask

  // Rows 0 to 3 of eye 0 and rows 0 to 2 of eye 1 are prefilled. Row 3 of
  // eye 1 is sent at the strobe of output row 2, which reads it, so its
  // writes meet the row's reads of the same slot.
  task automatic run_packets();
    for (int row = 0; row < AR / 2; row++)
      host.send_periphery(0, 0, 0, row, LP / 8);
    for (int row = 0; row < LATE_ROW; row++)
      host.send_periphery(0, LATE_EYE, 0, row, LP / 8);
    @(late_strobe);
    late_sent = 1'b1;
    host.send_periphery(0, LATE_EYE, 0, LATE_ROW, LP / 8);
  endtask

  // macro words of the late row, the right apron and the left neighbour
  task automatic check_slot();
    logic [255:0] word;
    logic [255:0] expected;
    logic [29:0]  left;
    for (int w = 0; w <= LP / 8; w++) begin
      word     = host.dut.g_eye[LATE_EYE].u_line_buffer.g_slot[LATE_SLOT].u_sram.u_macro.memory[w];
      expected = '0;
      for (int p = 0; p < 8; p++)
        expected[30*p +: 30] = periphery_pixel(host.SEED, 0, LATE_EYE, LATE_ROW, (w < LP / 8) ? 8*w + p : LP - 1);
      if (word !== expected)
        host.fail($sformatf("slot %0d word %0d: %h, expected %h", LATE_SLOT, w, word, expected));
    end
    left = host.dut.g_eye[LATE_EYE].u_line_buffer.left_pixel[LATE_SLOT];
    if (left !== periphery_pixel(host.SEED, 0, LATE_EYE, LATE_ROW, LP / 2 - 1))
      host.fail($sformatf("slot %0d left neighbour %h, expected pixel %0d", LATE_SLOT, left, LP / 2 - 1));
  endtask

  initial begin
    host.reset_all();
    host.write_register(host.REG_FIRST_ACTIVE, FA);
    host.write_register(host.REG_ACTIVE_ROWS, AR);
    host.write_register(host.REG_PREFILL_ROWS, PF);
    host.write_register(host.REG_LANE_PIXELS, LP);
    host.write_register(host.REG_CONTROL, 1);
    repeat (100) @(posedge host.reg_clk);

    // rows and packets
    @(posedge host.core_clk);
    #(host.CORE_PERIOD_NS / 4.0);
    fork
      run_strobes();
      run_packets();
    join
    repeat (100) @(posedge host.core_clk);

    // the case must have been reached
    if (held_issues == 0)
      host.fail("no issue of the late row was held for a lane read");

    // rows: only row 2 of eye 1 underruns
    if (host.received.size() != AR)
      host.fail($sformatf("%0d row packets, expected %0d", host.received.size(), AR));
    for (int y = 0; y < AR && y < host.received.size(); y++)
      host.check_row(host.received[y], row_edge[y], y, 0, (y == LATE_Y) ? 2'b10 : 2'b00, LP, AR, 0);
    check_slot();

    // registers
    host.check_register(host.REG_UNDERRUN, 32'hFFFF, 1, "UNDERRUN_COUNT");
    host.check_register(host.REG_MALFORMED, 32'hFFFF, 0, "MALFORMED_COUNT");
    host.check_register(host.REG_LATE, 32'hFFFF, 0, "LATE_COUNT");
    host.check_register(host.REG_ROWS_SENT, 32'hFFFF, AR, "ROWS_SENT");
    $display("late row issues held for lane reads: %0d", held_issues);
    host.finish_test("late48");
  end

endmodule
