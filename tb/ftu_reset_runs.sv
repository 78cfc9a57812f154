// ---------------------------------------------------------------------------
// ftu_reset_runs.sv : resets of each clock domain alone
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_reset_runs;

  import ftu_bench_pkg::*;
  import ftu_ref_pkg::*;

  task automatic read_commit(desc_record d, output longint c);
    logic [31:0] value;
    ftu_tb.u_regs.read(d.eye == 0 ? REG_COMMIT_TIME_0 : REG_COMMIT_TIME_1, value);
    c = ftu_tb.u_model.edge_of(value);
    ftu_tb.u_model.resolve_commit(d, c);
  endtask

  task automatic frame_start_and_calibrate();
    ftu_tb.u_host.strobe(1'b1);
    ftu_tb.u_host.calibrate_timestamp();
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_core: core reset in an active row and in blanking
  // ---------------------------------------------------------------------------

  task automatic run_reset_core();
    longint      k;
    logic [31:0] value;
    desc_record  in_flight;
    desc_record  first_after;
    desc_record  held;
    region_t     eye0;
    region_t     eye1;
    ftu_tb.u_link.gap_percent = 10;

    // frame 0 with traffic on every port
    ftu_tb.u_host.configure(1'b1, 4, 12, 3, 32);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    eye0 = region(1, 2, 0, 6, 12, 2);
    eye1 = region(1, 0, 3, 16, 6, 4);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, eye0);
    ftu_tb.u_host.plan(1, 0, eye1);
    ftu_tb.u_host.send_region(0, eye0);
    ftu_tb.u_host.send_region(1, eye1);
    ftu_tb.u_host.fill_pattern(71, 32, 12);
    ftu_tb.u_host.queue_frame(0, 32, 12);
    frame_start_and_calibrate();
    ftu_tb.u_host.rows(4 + 5);
    k = ftu_tb.u_sink.last_strobe_edge;

    // reset in the middle of row 5's packet, with its ingress group on the
    // link and an eye 0 descriptor still in the crossing
    ftu_tb.wait_edge(k + D_ROW + 6);
    ftu_tb.u_desc.send_region(0, region(1, 5, 0, 2, 12, 0), in_flight);
    ftu_tb.core_reset_assert();
    ftu_tb.trace($sformatf("descriptor taken at edge %0d, core reset after edge %0d", in_flight.transfer_edge,
                           ftu_tb.core_reset_edge));
    ftu_tb.core_cycles(5);

    // in the first cycle after the reset: an ingress header, a register read of
    // a core register and an eye 1 descriptor
    ftu_tb.u_link.drop_unstarted();
    ftu_tb.u_link.flush();
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(0, 0, 0, 0, 0, 0));
    ftu_tb.u_host.plan(1, 0, eye1);
    ftu_tb.u_host.fill_pattern(72, 32, 12);
    ftu_tb.u_host.queue_frame(0, 32, 12);
    fork
      ftu_tb.core_reset_release();
      begin
        @(posedge ftu_tb.core_rst_n);
        ftu_tb.u_regs.access_now(1'b0, REG_ROWS_SENT, 32'd0, value);
        if (value != 32'd0)
          ftu_tb.fail($sformatf("ROWS_SENT 0x%08x in the first access after a core reset", value));
      end
      begin
        @(posedge ftu_tb.core_rst_n);
        ftu_tb.u_desc.send_now(descriptor(1, eye1, 16'h1234), first_after);
      end
    join
    ftu_tb.u_host.check_counters("after core reset");

    // the set in the crossing at the reset is gone; the one after it is committed
    ftu_tb.core_cycles(DESC_LATENCY);
    ftu_tb.u_regs.read(REG_COMMIT_TIME_0, value);
    if (value != 32'd0)
      ftu_tb.fail($sformatf("eye 0 descriptor in the crossing at the core reset was committed (COMMIT_TIME_0 0x%08x)",
                            value));
    ftu_tb.u_regs.read(REG_COMMIT_TIME_1, value);
    if (value == 32'd0)
      ftu_tb.fail($sformatf("descriptor taken at edge %0d, first desc_clk cycle after the core reset, not committed",
                            first_after.transfer_edge));
    ftu_tb.core_cycles(CONFIG_LATENCY);

    // frame 0 again: geometry reloaded from the register file
    frame_start_and_calibrate();
    ftu_tb.u_host.rows(4 + 12);
    ftu_tb.u_host.expect_clean_frame(0, "frame after the core reset in an active row");
    ftu_tb.u_host.finish("core reset in an active row");

    // core reset in blanking with ing_valid and desc_valid held high
    ftu_tb.u_host.fill_pattern(73, 32, 12);
    ftu_tb.u_host.queue_frame(1, 32, 12);
    ftu_tb.core_cycles(200);
    if (ftu_tb.ing_valid !== 1'b1)
      ftu_tb.fail("bench could not present the next frame's header before the reset");
    ftu_tb.core_reset_assert();
    eye1 = region(1, 1, 0, 9, 12, 1);
    fork
      begin
        repeat (5)
          @(posedge ftu_tb.desc_clk);
        #0.5;
        ftu_tb.u_desc.send_now(descriptor(1, eye1, 16'h0), held);
      end
      begin
        ftu_tb.core_cycles(60);
        if (ftu_tb.desc_valid !== 1'b1 || ftu_tb.ing_valid !== 1'b1)
          ftu_tb.fail("bench did not hold desc_valid and ing_valid high through the reset");
        ftu_tb.u_link.drop_unstarted();
        ftu_tb.u_link.flush();
        ftu_tb.u_host.plan_clear();
        ftu_tb.u_host.plan(0, 0, region(0, 0, 0, 0, 0, 0));
        ftu_tb.u_host.plan(1, 0, eye1);
        ftu_tb.u_host.queue_frame(0, 32, 12);
        ftu_tb.core_reset_release();
      end
    join
    ftu_tb.core_cycles(DESC_LATENCY);
    ftu_tb.u_regs.read(REG_COMMIT_TIME_1, value);
    if (value == 32'd0)
      ftu_tb.fail($sformatf("descriptor held through the core reset and taken at edge %0d was not committed",
                            held.transfer_edge));
    ftu_tb.core_cycles(CONFIG_LATENCY);
    frame_start_and_calibrate();
    ftu_tb.u_host.rows(4 + 3);
    k = ftu_tb.u_sink.last_strobe_edge;

    // a short core reset in row 3 with the crossing idle, and a descriptor and
    // a register read in the first cycle after it
    // The CRC beat is sampled on edge k + D_ROW + 33 and the reset acts two or
    // three edges after the port falls, so it lands on that beat or the one
    // before.
    eye0 = region(1, 4, 0, 3, 12, 0);
    ftu_tb.wait_edge(k + D_ROW + 33 - 4);
    if (ftu_tb.u_host.underruns_in_frame(0) != 0)
      ftu_tb.fail("rows before the second core reset underran although the host kept the packet order");
    ftu_tb.core_reset_assert();
    ftu_tb.core_cycles(4);
    ftu_tb.u_link.drop_unstarted();
    ftu_tb.u_link.flush();
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, eye0);
    ftu_tb.u_host.fill_pattern(74, 32, 12);
    ftu_tb.u_host.queue_frame(0, 32, 12);
    fork
      ftu_tb.core_reset_release();
      begin
        @(posedge ftu_tb.core_rst_n);
        ftu_tb.u_regs.access_now(1'b0, REG_UNDERRUN_COUNT, 32'd0, value);
        if (value != 32'd0)
          ftu_tb.fail($sformatf("UNDERRUN_COUNT 0x%08x in the first access after a core reset", value));
      end
      begin
        @(posedge ftu_tb.core_rst_n);
        ftu_tb.u_desc.send_now(descriptor(0, eye0, 16'h0), first_after);
      end
    join
    // A set taken before the short reset reached the desc_clk side may be
    // discarded; one taken later must be committed.
    ftu_tb.core_cycles(DESC_LATENCY);
    ftu_tb.u_regs.read(REG_COMMIT_TIME_0, value);
    if (value == 32'd0 && !first_after.maybe_lost)
      ftu_tb.fail($sformatf("descriptor taken at edge %0d, after the core reset reached the desc_clk side, not committed",
                            first_after.transfer_edge));
    if (value == 32'd0) begin
      ftu_tb.note($sformatf("descriptor taken at edge %0d, %0d edges after the core reset, was discarded",
                            first_after.transfer_edge, first_after.transfer_edge - ftu_tb.core_reset_edge));
      ftu_tb.u_model.resolve_lost(first_after);
    end else begin
      ftu_tb.note($sformatf("descriptor taken at edge %0d, %0d edges after the core reset, was committed",
                            first_after.transfer_edge, first_after.transfer_edge - ftu_tb.core_reset_edge));
      first_after.maybe_lost = 1'b0;
    end
    ftu_tb.core_cycles(CONFIG_LATENCY);
    frame_start_and_calibrate();
    ftu_tb.u_host.rows(4 + 12);
    ftu_tb.u_host.expect_clean_frame(0, "frame after the core reset in an active row");
    ftu_tb.u_host.finish("second core reset");

    ftu_tb.u_irq.run_reset_core_frame();
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_desc: desc_clk reset with a descriptor in the crossing
  // ---------------------------------------------------------------------------

  task automatic run_reset_desc();
    longint      c_first;
    longint      c_second;
    longint      c;
    logic [31:0] value;
    desc_record  first_set;
    desc_record  second_set;
    desc_record  crossing;
    desc_record  after_reset;
    desc_record  held;
    ftu_tb.u_link.gap_percent = 10;

    ftu_tb.u_host.configure(1'b1, 4, 12, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.inset_every_row[0] = 5;
    ftu_tb.u_host.inset_every_row[1] = 5;
    ftu_tb.u_host.send_region(0, region(1, 0, 0, 4, 12, 1));
    ftu_tb.u_host.send_region(1, region(1, 3, 2, 5, 8, 2));
    ftu_tb.u_host.fill_pattern(81, 16, 12);
    ftu_tb.u_host.queue_frame(0, 16, 12);
    frame_start_and_calibrate();
    ftu_tb.u_host.rows(4 + 3);

    // two sets committed and read back
    ftu_tb.u_desc.send_region(0, region(1, 1, 1, 5, 9, 3), first_set);
    ftu_tb.u_desc.send_region(1, region(1, 2, 0, 3, 12, 0), second_set);
    ftu_tb.core_cycles(DESC_LATENCY + 2 * COMMIT_DELAY);
    read_commit(first_set, c_first);
    read_commit(second_set, c_second);

    // a third set still in the crossing when the reset comes, and a fourth in
    // the first cycle after the reset
    ftu_tb.u_desc.send_region(0, region(1, 0, 3, 3, 6, 4), crossing);
    ftu_tb.desc_reset_assert();
    repeat (4)
      @(posedge ftu_tb.desc_clk);
    ftu_tb.desc_reset_release();
    ftu_tb.u_desc.send_now(descriptor(1, region(1, 0, 0, 5, 12, 2), 16'h0), after_reset);
    ftu_tb.core_cycles(DESC_LATENCY + 2 * COMMIT_DELAY);
    ftu_tb.u_regs.read(REG_COMMIT_TIME_0, value);
    c = ftu_tb.u_model.edge_of(value);
    if (c == c_first) begin
      ftu_tb.note("the set in the crossing was discarded by the desc_clk reset");
      ftu_tb.u_model.resolve_lost(crossing);
    end else begin
      ftu_tb.note("the set in the crossing was committed before the desc_clk reset");
      ftu_tb.u_model.resolve_commit(crossing, c);
    end
    read_commit(after_reset, c);
    if (ftu_tb.edge_count >= ftu_tb.u_sink.last_strobe_edge + MIN_SPACING - 8)
      ftu_tb.fail("bench ran past the next strobe while resolving the commits");

    // the frame goes on with the sets already in the core
    ftu_tb.u_host.rows(12 - 3 + 1);

    // desc_clk reset in blanking with desc_valid held high
    ftu_tb.desc_reset_assert();
    fork
      begin
        repeat (3)
          @(posedge ftu_tb.desc_clk);
        #0.5;
        ftu_tb.u_desc.send_now(descriptor(0, region(1, 2, 0, 2, 4, 0), 16'h0), held);
      end
      begin
        repeat (8)
          @(posedge ftu_tb.desc_clk);
        if (ftu_tb.desc_valid !== 1'b1)
          ftu_tb.fail("bench did not hold desc_valid high through the reset");
        ftu_tb.desc_reset_release();
      end
    join
    ftu_tb.core_cycles(DESC_LATENCY + COMMIT_DELAY + 16);

    // a short frame with the set taken after the reset
    ftu_tb.u_host.configure(1'b1, 3, 4, 3, 16);
    ftu_tb.u_host.inset_every_row[0] = 2;
    ftu_tb.u_host.inset_every_row[1] = 5;
    ftu_tb.u_host.fill_pattern(82, 16, 4);
    ftu_tb.u_host.queue_frame(1, 16, 4);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.frame(3 + 4 + 1);
    ftu_tb.u_host.expect_clean_frame(0, "reset_desc frame 0");
    ftu_tb.u_host.expect_clean_frame(1, "reset_desc frame 1");
    ftu_tb.u_host.finish("reset_desc");
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_reg: reg_clk reset in an active row
  // ---------------------------------------------------------------------------

  task automatic run_reset_reg();
    longint      k;
    int          taken_before;
    logic [31:0] value;
    ftu_tb.u_link.gap_percent = 10;

    ftu_tb.u_host.configure(1'b1, 4, 12, 3, 16);
    ftu_tb.u_regs.write(REG_IRQ_ENABLE, 32'h2);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 2, 3, 4, 6, 2));
    ftu_tb.u_host.plan(1, 0, region(1, 0, 0, 8, 12, 4));
    ftu_tb.u_host.send_region(0, region(1, 2, 3, 4, 6, 2));
    ftu_tb.u_host.send_region(1, region(1, 0, 0, 8, 12, 4));
    ftu_tb.u_host.fill_pattern(91, 16, 12);
    ftu_tb.u_host.queue_frame(0, 16, 12);
    frame_start_and_calibrate();

    // an early strobe sets STATUS and reg_irq before the reset
    ftu_tb.u_host.rows(1);
    ftu_tb.u_sink.strobe_at(ftu_tb.u_model.last_accept_edge + 800, 1'b0);
    ftu_tb.u_sink.strobe_at(ftu_tb.u_model.last_accept_edge + MIN_SPACING, 1'b0);
    ftu_tb.core_cycles(300);
    ftu_tb.u_host.check_status("before the reg_clk reset");

    // reset while row 5's packet is on the port, with a read held through it
    ftu_tb.u_host.rows(4 + 5 - 3);
    k = ftu_tb.u_sink.last_strobe_edge;
    ftu_tb.wait_edge(k + D_ROW + 6);
    fork
      begin
        ftu_tb.reg_reset_assert();
        repeat (5)
          @(posedge ftu_tb.reg_clk);
        ftu_tb.reg_reset_release();
      end
      begin
        @(negedge ftu_tb.reg_rst_n);
        ftu_tb.u_regs.access_now(1'b0, REG_EARLY_COUNT, 32'd0, value);
        if (value != 32'd1)
          ftu_tb.fail($sformatf("EARLY_STROBE_COUNT read through the reg_clk reset gave %0d, expected 1", value));
        ftu_tb.u_regs.access_now(1'b0, REG_CONTROL, 32'd0, value);
        if (value != 32'd0)
          ftu_tb.fail($sformatf("CONTROL 0x%08x right after the reg_clk reset", value));
      end
    join
    ftu_tb.u_regs.check_rw_registers("after the reg_clk reset");
    ftu_tb.u_host.check_status("after the reg_clk reset");

    // the frame runs on with its applied geometry
    ftu_tb.u_host.rows(12 - 5);
    ftu_tb.u_host.expect_clean_frame(0, "frame across the reg_clk reset");
    ftu_tb.u_host.finish("frame across the reg_clk reset");

    // the reset values apply at the next frame start, so frame 1 sends nothing
    ftu_tb.u_host.frame(5);
    ftu_tb.u_host.configure(1'b1, 4, 8, 3, 16);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 1, 0, 3, 8, 1));
    ftu_tb.u_host.send_region(0, region(1, 1, 0, 3, 8, 1));
    ftu_tb.u_host.send_region(1, region(0, 0, 0, 0, 0, 0));
    ftu_tb.u_host.fill_pattern(92, 16, 8);
    taken_before = ftu_tb.u_link.packets_sent;
    ftu_tb.u_host.queue_frame(2, 16, 8);
    ftu_tb.u_host.rows(1);
    if (ftu_tb.u_link.packets_sent != taken_before)
      ftu_tb.fail("packets were taken in the frame that the reset values disabled");

    ftu_tb.u_host.frame(4 + 8 + 1);
    ftu_tb.u_host.expect_clean_frame(2, "frame after the reg_clk reset");
    ftu_tb.u_host.finish("reset_reg");

    ftu_tb.u_irq.run_reset_reg_frame();
  endtask

endmodule
