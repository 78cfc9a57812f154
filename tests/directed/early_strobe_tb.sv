// ---------------------------------------------------------------------------
// early_strobe_tb.sv : one early strobe among full-width inset rows
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module early_strobe_tb;

  import ftu_ref_pkg::*;

  localparam int FA = 3;
  localparam int PF = 3;
  localparam int AR = 14;
  localparam int LP = 1920;
  localparam int W  = 320;

  ftu_directed_bench #(.WATCHDOG_NS(40000.0)) bench ();

  int     left [2];
  int     feather [2];
  int     early_y;
  int     early_lead;
  longint first_strobe;

  initial begin
    bench.take_seed();

    // Output row early_y is strobed ahead of its slot, so G(early_y) starts
    // at the early strobe and is still being taken when the accepted strobe
    // of the next row swaps the banks. The derivative takes an inset beat in
    // 1.5 cycles rather than 2, so its lead of 200 to 300 cycles is scaled
    // by 3/4 to meet the same part of the packet at the swap.
    for (int eye = 0; eye < 2; eye++) begin
      left[eye]    = bench.pick(10 + eye, 0, 400);
      feather[eye] = bench.pick(30 + eye, 0, 4);
    end
    early_y = 5 + 2 * bench.pick(40, 0, 2);
    if (bench.CONFIG == "foyer_ftu_w256")
      early_lead = bench.pick(50, 150, 225);
    else
      early_lead = bench.pick(50, 200, 300);
    $display("seed %0d: insets x %0d/%0d, w %0d, feather %0d/%0d, row %0d strobed %0d cycles early",
             bench.seed, left[0], left[1], W, feather[0], feather[1], early_y, early_lead);

    bench.host.reset_all();
    bench.configure(FA, AR, PF, LP, 1'b1);
    for (int eye = 0; eye < 2; eye++)
      bench.send_region(eye, region(1, left[eye], 0, W, AR, feather[eye]));
    repeat (100) @(posedge bench.host.reg_clk);

    @(posedge bench.host.core_clk);
    #(bench.host.CORE_PERIOD_NS / 4.0);
    first_strobe = bench.host.edge_count + 20;
    bench.start_strobes(first_strobe, FA + AR + 3, FA + early_y, early_lead);
    bench.send_frame(0);
    bench.wait_strobes();
    repeat (100) @(posedge bench.host.core_clk);

    // an inset packet of G(early_y) must have been decided and under way at
    // the accepted strobe after the early one
    begin
      longint swap_edge;
      int     under_way;
      swap_edge = bench.strobe_edge[FA + early_y + 1];
      under_way = 0;
      if (bench.strobe_accepted[FA + early_y] || !bench.strobe_accepted[FA + early_y + 1])
        bench.host.fail("premise: the strobes are not early and accepted as planned");
      for (int eye = 0; eye < 2; eye++) begin
        int index;
        index = bench.find_packet(2, eye, early_y + 1);
        if (index >= 0 && bench.packets[index].first_edge >= 0 && bench.packets[index].first_edge < swap_edge
            && bench.packets[index].last_edge > swap_edge) begin
          $display("eye %0d inset packet of row %0d: first beat at edge %0d, last beat at edge %0d, swap at edge %0d",
                   eye, early_y + 1, bench.packets[index].first_edge, bench.packets[index].last_edge, swap_edge);
          under_way++;
        end
      end
      if (under_way == 0)
        bench.host.fail("premise: no inset packet of the row after the early strobe was under way at its swap");
    end

    // rows: the early row sends nothing, the row after it may underrun, and
    // no other row underruns
    begin
      int          index;
      int          marked;
      int          late_least;
      int          late_most;
      logic [31:0] late_count;
      index  = 0;
      marked = 0;
      if (bench.host.received.size() != AR - 1)
        bench.host.fail($sformatf("%0d row packets, expected %0d", bench.host.received.size(), AR - 1));
      for (int y = 0; y < AR && index < bench.host.received.size(); y++) begin
        if (y == early_y)
          continue;
        bench.check_row(index, y, 0, 2'b00, (y == early_y + 1) ? 2'b11 : 2'b00);
        if (bench.host.received[index].header[17:16] != 2'b00)
          marked++;
        index++;
      end
      for (int y = early_y + 2; y <= AR - 2; y++)
        bench.check_group(y);

      // registers, with the inset packets decided after their row's strobe
      // counted as late
      bench.late_insets(late_least, late_most);
      bench.host.register_access(1'b0, bench.REG_LATE, '0, late_count);
      $display("late inset packets %0d to %0d, LATE_COUNT %0d", late_least, late_most, late_count[15:0]);
      if (late_count[15:0] < late_least || late_count[15:0] > late_most)
        bench.host.fail($sformatf("LATE_COUNT reads %0d, expected %0d to %0d", late_count[15:0], late_least,
                                  late_most));
      bench.host.check_register(bench.REG_UNDERRUN, 32'hFFFF, marked, "UNDERRUN_COUNT");
      bench.host.check_register(bench.REG_EARLY, 32'hFFFF, 1, "EARLY_STROBE_COUNT");
      bench.host.check_register(bench.REG_MALFORMED, 32'hFFFF, 0, "MALFORMED_COUNT");
      bench.host.check_register(bench.REG_ROWS_SENT, 32'hFFFF, AR - 1, "ROWS_SENT");
    end
    bench.finish("early_strobe");
  end

endmodule
