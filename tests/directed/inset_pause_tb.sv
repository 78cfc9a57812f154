// ---------------------------------------------------------------------------
// inset_pause_tb.sv : inset packet paused across the swap of its bank
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module inset_pause_tb;

  import ftu_ref_pkg::*;

  localparam int FA       = 3;
  localparam int PF       = 3;
  localparam int AR       = 14;
  localparam int LP       = 1920;
  localparam int PAUSED_Y = 7;

  ftu_directed_bench #(.WATCHDOG_NS(40000.0)) bench ();

  int     left [2];
  int     width [2];
  int     feather [2];
  int     pause_after;
  int     resume_delay;
  longint first_strobe;
  longint swap_edge;

  initial begin
    bench.take_seed();

    // Insets on every row of both eyes. The link controller stops inside
    // eye 0's inset packet of row PAUSED_Y and resumes 5 to 40 cycles after
    // the strobe that swaps its bank. The stop leaves 16 to 24 beats, so
    // that the rest reaches into the lanes' first reads of the bank, while
    // the rest of G(PAUSED_Y-1) and the whole of G(PAUSED_Y) still fit into
    // row PAUSED_Y.
    for (int eye = 0; eye < 2; eye++) begin
      left[eye]    = bench.pick(10 + eye, 0, 400);
      width[eye]   = bench.pick(20 + eye, 200, 320);
      feather[eye] = bench.pick(30 + eye, 0, 4);
    end
    pause_after  = (width[0] + 1) / 2 - bench.pick(40, 16, 24);
    resume_delay = bench.pick(50, 5, 40);
    $display("seed %0d: insets x %0d/%0d, w %0d/%0d, feather %0d/%0d, stop after beat %0d of %0d, resume %0d cycles after the swap",
             bench.seed, left[0], left[1], width[0], width[1], feather[0], feather[1], pause_after,
             (width[0] + 1) / 2, resume_delay);

    bench.host.reset_all();
    bench.configure(FA, AR, PF, LP, 1'b1);
    for (int eye = 0; eye < 2; eye++)
      bench.send_region(eye, region(1, left[eye], 0, width[eye], AR, feather[eye]));
    repeat (100) @(posedge bench.host.reg_clk);

    @(posedge bench.host.core_clk);
    #(bench.host.CORE_PERIOD_NS / 4.0);
    first_strobe = bench.host.edge_count + 20;
    bench.start_strobes(first_strobe, FA + AR + 2);
    bench.send_frame(0, PAUSED_Y, pause_after, resume_delay);
    bench.wait_strobes();
    repeat (100) @(posedge bench.host.core_clk);

    // the packet must have been decided and under way at the swap
    begin
      int paused;
      paused    = bench.find_packet(2, 0, PAUSED_Y);
      swap_edge = bench.strobe_edge[FA + PAUSED_Y];
      if (paused < 0 || !bench.strobe_accepted[FA + PAUSED_Y])
        bench.host.fail("premise: no accepted strobe of the paused row");
      else begin
        $display("paused packet: header at edge %0d, beat %0d of %0d at edge %0d, last beat at edge %0d, swap at edge %0d",
                 bench.packets[paused].header_edge, pause_after, bench.packets[paused].payload,
                 bench.packets[paused].stop_edge, bench.packets[paused].last_edge, swap_edge);
        if (bench.packets[paused].first_edge < 0 || bench.packets[paused].stop_edge < 0
            || bench.packets[paused].stop_edge >= swap_edge
            || bench.packets[paused].last_edge <= swap_edge)
          bench.host.fail("premise: the paused packet was not under way at the swap");
      end
    end

    // rows: both eyes underrun in row PAUSED_Y, since eye 1's packet of the
    // row comes after the paused one, and no other row underruns
    if (bench.host.received.size() != AR)
      bench.host.fail($sformatf("%0d row packets, expected %0d", bench.host.received.size(), AR));
    for (int y = 0; y < AR && y < bench.host.received.size(); y++)
      bench.check_row(y, y, 0, (y == PAUSED_Y) ? 2'b11 : 2'b00, 2'b00);
    for (int y = PAUSED_Y; y <= AR - 2; y++)
      bench.check_group(y);

    // registers, with eye 1's inset packet of row PAUSED_Y counted as late
    // and the rest of the paused one dropped without a count
    bench.host.check_register(bench.REG_UNDERRUN, 32'hFFFF, 1, "UNDERRUN_COUNT");
    bench.host.check_register(bench.REG_LATE, 32'hFFFF, 1, "LATE_COUNT");
    bench.host.check_register(bench.REG_EARLY, 32'hFFFF, 0, "EARLY_STROBE_COUNT");
    bench.host.check_register(bench.REG_MALFORMED, 32'hFFFF, 0, "MALFORMED_COUNT");
    bench.host.check_register(bench.REG_ROWS_SENT, 32'hFFFF, AR, "ROWS_SENT");
    bench.finish("inset_pause");
  end

endmodule
