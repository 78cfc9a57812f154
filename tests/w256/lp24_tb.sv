// ---------------------------------------------------------------------------
// lp24_tb.sv : LANE_PIXELS written as 24 on the wide-memory derivative
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module lp24_tb;

  localparam int FA         = 6;
  localparam int AR         = 4;
  localparam int PF         = 5;
  localparam int LP_WRITTEN = 24;
  localparam int LP         = 16;
  localparam int STROBES    = 12;
  localparam int SPACING    = 2000;
  localparam int FRAMES     = 2;

  ftu_directed_host #(.WATCHDOG_NS(60000.0)) host ();

  // accepted strobe edge of each active row, by frame and output row
  longint row_edge [FRAMES][AR];
  event   strobes_done;

  task automatic run_strobes();
    longint next_edge;
    next_edge = host.edge_count + 10;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int row = 0; row < STROBES; row++) begin
        host.strobe_at(next_edge, row == 0);
        if (row >= FA && row < FA + AR)
          row_edge[frame][row - FA] = host.last_strobe_edge;
        next_edge = host.last_strobe_edge + SPACING;
      end
    end
    host.strobe_at(next_edge, 1'b0);
    -> strobes_done;
  endtask

  // Frame 0 sends every row with LP/8 = 2 beats. In frame 1, row 1 of eye 1
  // carries the 3 beats of the written value and must be malformed.
  task automatic run_packets();
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int row = 0; row < AR / 2; row++) begin
        for (int eye = 0; eye < 2; eye++) begin
          if (frame == 1 && eye == 1 && row == 1)
            host.send_periphery(frame, eye, frame, row, LP_WRITTEN / 8);
          else
            host.send_periphery(frame, eye, frame, row, LP / 8);
        end
      end
    end
  endtask

  initial begin
    host.reset_all();
    host.write_register(host.REG_FIRST_ACTIVE, FA);
    host.write_register(host.REG_ACTIVE_ROWS, AR);
    host.write_register(host.REG_PREFILL_ROWS, PF);
    host.write_register(host.REG_LANE_PIXELS, LP_WRITTEN);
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

    // rows: eye 1 underruns in every row of frame 1
    if (host.received.size() != FRAMES * AR)
      host.fail($sformatf("%0d row packets, expected %0d", host.received.size(), FRAMES * AR));
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int y = 0; y < AR; y++) begin
        if (frame * AR + y < host.received.size())
          host.check_row(host.received[frame * AR + y], row_edge[frame][y], y, frame,
                         (frame == 1) ? 2'b10 : 2'b00, LP, AR, frame);
      end
    end

    // registers
    host.check_register(host.REG_LANE_PIXELS, 32'h7FF, LP_WRITTEN, "LANE_PIXELS");
    host.check_register(host.REG_MALFORMED, 32'hFFFF, 1, "MALFORMED_COUNT");
    host.check_register(host.REG_UNDERRUN, 32'hFFFF, AR, "UNDERRUN_COUNT");
    host.check_register(host.REG_LATE, 32'hFFFF, 0, "LATE_COUNT");
    host.check_register(host.REG_ROWS_SENT, 32'hFFFF, FRAMES * AR, "ROWS_SENT");
    host.finish_test("lp24");
  end

endmodule
