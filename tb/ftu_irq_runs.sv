// ---------------------------------------------------------------------------
// ftu_irq_runs.sv : frame-start interrupt cases of release 1.2
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_irq_runs;

  import ftu_bench_pkg::*;
  import ftu_ref_pkg::*;

  localparam logic [31:0] FRAME_BIT = 32'h10;

  // ---------------------------------------------------------------------------
  // reg_irq monitor
  // ---------------------------------------------------------------------------

  // Edges are numbered as ftu_reg_master counts reg_clk edges. A flop output
  // that changes on edge n is first seen at the falling edge that follows it,
  // and an access is said to be acknowledged on the edge that raises reg_ack.
  longint irq_rise_edge = -1;
  longint irq_fall_edge = -1;
  int     irq_rises = 0;
  int     irq_falls = 0;
  bit     irq_level = 1'b0;
  real    reg_edge_ns = -1.0;

  always @(posedge ftu_tb.reg_clk)
    reg_edge_ns = $realtime;

  always @(negedge ftu_tb.reg_clk) begin
    if (ftu_tb.reg_irq === 1'b1 && !irq_level) begin
      irq_level     = 1'b1;
      irq_rise_edge = ftu_tb.u_regs.cycle;
      irq_rises++;
    end else if (ftu_tb.reg_irq !== 1'b1 && irq_level) begin
      irq_level     = 1'b0;
      irq_fall_edge = ftu_tb.u_regs.cycle;
      irq_falls++;
    end
  end

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  // The edge count is updated after the edge wakes this process, so it is
  // read 1 ns later.
  task automatic reg_edge_wait(longint n);
    while (ftu_tb.u_regs.cycle < n) begin
      @(posedge ftu_tb.reg_clk);
      #1.0;
    end
  endtask

  // returns 1 ns after reg_clk edge n - 1, so that an access queued then is
  // first sampled on edge n
  task automatic before_reg_edge(longint n);
    if (ftu_tb.u_regs.cycle >= n)
      ftu_tb.fail($sformatf("bench asked to reach reg_clk edge %0d late", n));
    reg_edge_wait(n - 1);
  endtask

  task automatic read_status(output logic [31:0] value, output longint acknowledged);
    ftu_tb.u_regs.read(REG_STATUS, value);
    acknowledged = ftu_tb.u_regs.cycle - 1;
  endtask

  task automatic clear_frame();
    ftu_tb.u_regs.write(REG_STATUS, FRAME_BIT);
    ftu_tb.u_model.frame_clear();
    ftu_tb.reg_cycles(2);
  endtask

  task automatic set_irq_enable(logic [31:0] value);
    ftu_tb.u_regs.write(REG_IRQ_ENABLE, value);
    ftu_tb.reg_cycles(2);
  endtask

  // edge of the next accepted strobe, at least margin edges ahead
  function automatic longint next_accept(int margin);
    longint k;
    k = ftu_tb.u_model.last_accept_edge + MIN_SPACING;
    if (!ftu_tb.u_model.any_accepted || k < ftu_tb.edge_count + margin)
      k = ftu_tb.edge_count + margin;
    return k;
  endfunction

  // Strobe with frame start on edge k. Returns the first reg_clk edge after
  // core_clk edge k + 3, where the frame request rises.
  task automatic frame_start_at(longint k, bit frame_start, output longint first_after);
    fork
      ftu_tb.u_sink.strobe_at(k, frame_start);
      begin
        real request_ns;
        ftu_tb.wait_edge(k + 3);
        request_ns  = ftu_tb.drive_ns - ftu_tb.core_quarter_ns;
        first_after = ftu_tb.u_regs.cycle + ((reg_edge_ns > request_ns) ? 0 : 1);
      end
    join
  endtask

  // First reg_clk edge after core_clk edge n
  task automatic request_edge(longint n, output longint first_after);
    real request_ns;
    ftu_tb.wait_edge(n);
    request_ns  = ftu_tb.drive_ns - ftu_tb.core_quarter_ns;
    first_after = ftu_tb.u_regs.cycle + ((reg_edge_ns > request_ns) ? 0 : 1);
  endtask

  // FRAME and reg_irq must rise on the third or fourth reg_clk edge after the
  // request, once. IRQ_ENABLE bit 4 is 1 and reg_irq was 0 before.
  task automatic expect_frame_edge(longint first_after, int rises_before, string what);
    reg_edge_wait(first_after + 8);
    if (irq_rises != rises_before + 1)
      ftu_tb.fail($sformatf("%s: reg_irq rose %0d times after one frame start", what, irq_rises - rises_before));
    if (irq_rise_edge != first_after + 2 && irq_rise_edge != first_after + 3)
      ftu_tb.fail($sformatf("%s: FRAME and reg_irq rose on reg_clk edge %0d, the request on core_clk edge k+3 came before edge %0d",
                            what, irq_rise_edge, first_after));
  endtask

  task automatic expect_no_rise(int rises_before, string what);
    if (irq_rises != rises_before)
      ftu_tb.fail($sformatf("%s: reg_irq rose on reg_clk edge %0d with no applied frame start", what, irq_rise_edge));
  endtask

  task automatic check_frame(bit expected, string what);
    logic [31:0] value;
    ftu_tb.u_regs.read(REG_STATUS, value);
    if (value[4] !== expected)
      ftu_tb.fail($sformatf("%s: STATUS 0x%08x, FRAME expected %0d", what, value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // test=registers: set, timing window, mask, clear
  // ---------------------------------------------------------------------------

  bit     sweep_stop;
  longint sweep_edges[$];
  bit     sweep_frame[$];

  task automatic read_sweep(longint start_edge);
    before_reg_edge(start_edge);
    while (!sweep_stop) begin
      logic [31:0] value;
      longint      acknowledged;
      read_status(value, acknowledged);
      sweep_edges.push_back(acknowledged);
      sweep_frame.push_back(value[4]);
    end
  endtask

  task automatic run_registers_frame();
    longint k;
    longint first_after;
    int     rises;
    bit     before_seen;
    bit     after_seen;
    bit     same_seen;
    logic [31:0] value;

    // no rows, so strobes alone drive the frames
    ftu_tb.u_host.configure(1'b0, 4, 12, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_regs.write(REG_STATUS, 32'h1F);
    ftu_tb.u_model.status_clear(4'hF);
    ftu_tb.u_model.frame_clear();
    set_irq_enable(FRAME_BIT);
    ftu_tb.u_host.check_status("FRAME cleared");

    // STATUS read back to back across the frame start, shifted by one
    // reg_clk cycle each time, until reads fall on both sides of the edge
    before_seen = 1'b0;
    after_seen  = 1'b0;
    for (int n = 0; n < 6 && !(before_seen && after_seen); n++) begin
      longint start_edge;
      clear_frame();
      rises = irq_rises;
      k = next_accept(200);
      sweep_edges.delete();
      sweep_frame.delete();
      sweep_stop = 1'b0;
      start_edge = ftu_tb.u_regs.cycle + 2 + n % 2;
      fork
        read_sweep(start_edge);
        begin
          frame_start_at(k, 1'b1, first_after);
          expect_frame_edge(first_after, rises, "frame start under reads");
          sweep_stop = 1'b1;
        end
      join
      foreach (sweep_edges[i]) begin
        if (sweep_edges[i] < irq_rise_edge && sweep_frame[i])
          ftu_tb.fail($sformatf("read acknowledged on edge %0d returned FRAME 1 before it rose on edge %0d",
                                sweep_edges[i], irq_rise_edge));
        if (sweep_edges[i] > irq_rise_edge && !sweep_frame[i])
          ftu_tb.fail($sformatf("read acknowledged on edge %0d returned FRAME 0 after it rose on edge %0d",
                                sweep_edges[i], irq_rise_edge));
        before_seen |= sweep_edges[i] == irq_rise_edge - 1;
        after_seen  |= sweep_edges[i] == irq_rise_edge + 1;
      end
    end
    if (!(before_seen && after_seen))
      ftu_tb.fail("bench placed no STATUS read on one side of the FRAME edge");
    ftu_tb.u_host.check_status("after the frame start");

    // masked by IRQ_ENABLE bit 4 alone
    set_irq_enable(32'h0F);
    ftu_tb.u_host.check_status("FRAME with its enable off");
    clear_frame();
    rises = irq_rises;
    frame_start_at(next_accept(200), 1'b1, first_after);
    reg_edge_wait(first_after + 8);
    expect_no_rise(rises, "FRAME with its enable off");
    ftu_tb.u_host.check_status("FRAME set with its enable off");
    set_irq_enable(FRAME_BIT);
    ftu_tb.u_host.check_status("FRAME enabled");
    set_irq_enable(32'hFFFF_FFEF);
    ftu_tb.u_host.check_status("every enable but FRAME");
    set_irq_enable(FRAME_BIT);

    // only a write of 1 to bit 4 of STATUS clears it
    ftu_tb.u_regs.write(REG_STATUS, 32'h0F);
    ftu_tb.u_regs.write(REG_STATUS, 32'hFFFF_FFEF);
    ftu_tb.u_regs.write(REG_STATUS, 32'd0);
    ftu_tb.u_regs.write(REG_STATUS | 12'h080, 32'hFFFF_FFFF);
    ftu_tb.u_regs.write(REG_STATUS | 12'h800, 32'hFFFF_FFFF);
    ftu_tb.u_regs.write(REG_IRQ_ENABLE, 32'h1F);
    ftu_tb.u_regs.write(REG_IRQ_ENABLE, FRAME_BIT);
    ftu_tb.u_regs.read(REG_STATUS, value);
    ftu_tb.u_regs.read(REG_ID, value);
    ftu_tb.u_host.check_status("accesses that do not clear FRAME");
    ftu_tb.u_regs.write(REG_STATUS | 12'h3, FRAME_BIT);
    ftu_tb.u_model.frame_clear();
    ftu_tb.u_host.check_status("FRAME cleared through byte address 0x01F");

    // FRAME stays clear through strobes without an applied frame start
    rises = irq_rises;
    ftu_tb.u_host.rows(1);
    ftu_tb.u_sink.strobe_at(ftu_tb.u_model.last_accept_edge + 600, 1'b0);
    ftu_tb.u_sink.frame_start_alone(ftu_tb.u_model.last_accept_edge + 1200);
    ftu_tb.u_host.rows(2);
    ftu_tb.core_cycles(100);
    expect_no_rise(rises, "strobes without frame start");
    ftu_tb.u_host.check_status("strobes without frame start");
    frame_start_at(next_accept(200), 1'b1, first_after);
    expect_frame_edge(first_after, rises, "next frame start after a clear");

    // Clearing writes taken on the edges around the one that sets FRAME. The
    // write on that very edge must leave FRAME set.
    same_seen = 1'b0;
    for (int offset = 1; offset <= 3; offset++) begin
      longint taken;
      bit     expected;
      clear_frame();
      rises = irq_rises;
      frame_start_at(next_accept(200), 1'b1, first_after);
      taken = first_after + offset;
      before_reg_edge(taken);
      ftu_tb.u_regs.write(REG_STATUS, FRAME_BIT);
      reg_edge_wait(taken + 8);
      if (irq_rises != rises + 1)
        ftu_tb.fail($sformatf("clearing write on edge %0d: reg_irq rose %0d times", taken, irq_rises - rises));
      expected = taken <= irq_rise_edge;
      same_seen |= taken == irq_rise_edge;
      ftu_tb.u_model.status[ST_FRAME] = expected;
      ftu_tb.u_host.check_status($sformatf("clearing write on edge %0d, FRAME set on edge %0d", taken, irq_rise_edge));
    end
    if (!same_seen)
      ftu_tb.fail("bench placed no clearing write on the edge that sets FRAME");
  endtask

  // ---------------------------------------------------------------------------
  // test=strobe: early strobes that carry a frame start
  // ---------------------------------------------------------------------------

  task automatic run_strobe_frame();
    longint accepted;
    longint first_after;
    int     rises;

    ftu_tb.u_host.configure(1'b0, 15, 10, 15, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.clear_status();
    set_irq_enable(FRAME_BIT);
    clear_frame();
    ftu_tb.u_host.rows(1);

    // early strobe with frame start, then the accepted strobe without one
    rises = irq_rises;
    accepted = ftu_tb.u_model.last_accept_edge;
    ftu_tb.u_sink.strobe_at(accepted + 900, 1'b1);
    ftu_tb.core_cycles(400);
    expect_no_rise(rises, "early strobe with frame start");
    ftu_tb.u_host.check_status("early strobe with frame start");
    frame_start_at(accepted + MIN_SPACING, 1'b0, first_after);
    expect_frame_edge(first_after, rises, "strobe accepted after an early frame start");
    ftu_tb.u_host.check_row_state("strobe accepted after an early frame start");
    clear_frame();
    ftu_tb.u_host.rows(2);
    ftu_tb.core_cycles(100);
    expect_no_rise(rises + 1, "rows after the applied frame start");

    // early strobe with frame start, another early strobe, then an accepted
    // strobe that carries a frame start of its own
    accepted = ftu_tb.u_model.last_accept_edge;
    ftu_tb.u_sink.strobe_at(accepted + 700, 1'b1);
    ftu_tb.u_sink.strobe_at(accepted + 1400, 1'b0);
    frame_start_at(accepted + MIN_SPACING, 1'b1, first_after);
    expect_frame_edge(first_after, rises + 1, "two frame starts, the first early");
    ftu_tb.u_host.rows(1);
    ftu_tb.core_cycles(100);
    expect_no_rise(rises + 2, "row after two frame starts");
    ftu_tb.u_host.check_status("early frame starts");
    ftu_tb.u_host.check_row_state("early frame starts");
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_core: core reset with FRAME set and with a frame start in flight
  // ---------------------------------------------------------------------------

  localparam int CORE_HOLD = 100;

  // register reads in the first cycle after the core reset ends
  task automatic core_release_with_reads(output logic [31:0] status_value);
    logic [31:0] enable_value;
    fork
      ftu_tb.core_reset_release();
      begin
        @(posedge ftu_tb.core_rst_n);
        ftu_tb.u_regs.access_now(1'b0, REG_STATUS, 32'd0, status_value);
        ftu_tb.u_regs.access_now(1'b0, REG_IRQ_ENABLE, 32'd0, enable_value);
        if (enable_value != ftu_tb.u_regs.irq_enable)
          ftu_tb.fail($sformatf("IRQ_ENABLE 0x%08x after a core reset, expected 0x%08x", enable_value,
                                ftu_tb.u_regs.irq_enable));
      end
    join
  endtask

  task automatic restart_traffic(int seed);
    ftu_tb.u_link.drop_unstarted();
    ftu_tb.u_link.flush();
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 1, 0, 2, 8, 1));
    ftu_tb.u_host.fill_pattern(seed, 16, 8);
  endtask

  task automatic run_reset_core_frame();
    longint      k;
    longint      first_after;
    int          rises;
    int          falls;
    logic [31:0] value;

    // a frame with traffic, FRAME set and enabled
    ftu_tb.u_host.configure(1'b1, 3, 8, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.clear_status();
    set_irq_enable(FRAME_BIT);
    clear_frame();
    restart_traffic(75);
    ftu_tb.u_host.send_region(0, region(1, 1, 0, 2, 8, 1));
    ftu_tb.u_host.send_region(1, region(0, 0, 0, 0, 0, 0));
    ftu_tb.u_host.queue_frame(ftu_tb.u_host.next_tag(), 16, 8);
    rises = irq_rises;
    frame_start_at(next_accept(200), 1'b1, first_after);
    expect_frame_edge(first_after, rises, "frame start before the core reset");

    // core reset in row 2's packet: FRAME and its enable are kept
    ftu_tb.u_host.rows(3 + 2);
    k = ftu_tb.u_sink.last_strobe_edge;
    ftu_tb.wait_edge(k + D_ROW + 6);
    falls = irq_falls;
    ftu_tb.core_reset_assert();
    ftu_tb.core_cycles(CORE_HOLD);
    restart_traffic(76);
    core_release_with_reads(value);
    if (value[4] !== 1'b1)
      ftu_tb.fail($sformatf("STATUS 0x%08x in the first access after a core reset lost FRAME", value));
    ftu_tb.core_cycles(CONFIG_LATENCY);
    if (irq_falls != falls || ftu_tb.reg_irq !== 1'b1)
      ftu_tb.fail("reg_irq fell across a core reset with FRAME set and enabled");
    expect_no_rise(rises + 1, "core reset with FRAME set");
    ftu_tb.u_host.check_status("core reset with FRAME set");

    // strobes after the reset without frame start set nothing
    clear_frame();
    ftu_tb.u_host.rows(2);
    ftu_tb.core_cycles(100);
    expect_no_rise(rises + 1, "strobes after a core reset");
    ftu_tb.u_host.check_status("strobes after a core reset");

    // Frame start in flight: the reset port falls d edges after the strobe.
    // FRAME may be set or lost, but only before the reset ends, and once.
    for (int n = 0; n < 7; n++) begin
      int d;
      bit traffic;
      d = (n == 0) ? -1 : (n == 1) ? 0 : (n == 2) ? 1 : (n == 3) ? 2 : (n == 4) ? 4 : (n == 5) ? 9 : 24;
      traffic = d >= 0;
      clear_frame();
      restart_traffic(77 + n);
      if (traffic)
        ftu_tb.u_host.queue_frame(ftu_tb.u_host.next_tag(), 16, 8);
      rises = irq_rises;
      k = next_accept(40);
      fork
        ftu_tb.u_sink.strobe_at(k, 1'b1);
        begin
          ftu_tb.wait_edge(k + d - 1);
          ftu_tb.core_reset_assert();
        end
      join
      // the bench model took the strobe after the reset when the port fell first
      if (d < 0)
        ftu_tb.u_model.core_reset();
      ftu_tb.core_cycles(CORE_HOLD);
      restart_traffic(84 + n);
      core_release_with_reads(value);
      if (irq_rises - rises != int'(value[4]))
        ftu_tb.fail($sformatf("frame start %0d edges before the core reset: FRAME %0d, reg_irq rose %0d times in the reset",
                              d, value[4], irq_rises - rises));
      ftu_tb.note($sformatf("frame start %0d edges before the core reset: FRAME %0d", d, value[4]));
      ftu_tb.u_model.status[ST_FRAME] = value[4];
      rises = irq_rises;
      ftu_tb.core_cycles(CONFIG_LATENCY);
      expect_no_rise(rises, "release of a core reset");
      ftu_tb.u_host.check_status("release of a core reset");
    end

    // the next accepted strobe with frame start sets FRAME, with traffic
    clear_frame();
    restart_traffic(91);
    ftu_tb.u_host.send_region(0, region(1, 1, 0, 2, 8, 1));
    ftu_tb.u_host.queue_frame(ftu_tb.u_host.next_tag(), 16, 8);
    rises = irq_rises;
    frame_start_at(next_accept(40), 1'b1, first_after);
    ftu_tb.u_host.calibrate_timestamp();
    expect_frame_edge(first_after, rises, "first frame start after the core resets");
    ftu_tb.u_host.rows(3 + 8);
    ftu_tb.u_host.expect_clean_frame(0, "frame after the core resets");
    ftu_tb.u_host.finish("frame after the core resets");

    // A frame start before the configuration copy that follows the reset
    // counts as applied, as the frame number does. The register values are the
    // reset values, so the copy changes nothing. Its request waits while the
    // core settles, and rises on the 67th or 68th edge after the first edge
    // that sees core_rst_n high.
    ftu_tb.u_host.configure(1'b0, 8, 3840, 4, 1920);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    clear_frame();
    ftu_tb.core_reset_pulse(8);
    rises = irq_rises;
    frame_start_at(ftu_tb.edge_count + 20, 1'b1, first_after);
    begin
      longint first_late;
      request_edge(ftu_tb.core_release_edge + 1 + 67, first_after);
      request_edge(ftu_tb.core_release_edge + 1 + 68, first_late);
      reg_edge_wait(first_late + 8);
      if (irq_rises != rises + 1)
        ftu_tb.fail($sformatf("frame start 20 edges after a core reset: reg_irq rose %0d times", irq_rises - rises));
      if (irq_rise_edge < first_after + 2 || irq_rise_edge > first_late + 3)
        ftu_tb.fail($sformatf("frame start 20 edges after a core reset: FRAME rose on reg_clk edge %0d, outside %0d to %0d",
                              irq_rise_edge, first_after + 2, first_late + 3));
    end
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.check_status("frame start 20 edges after a core reset");
    ftu_tb.u_host.check_row_state("frame start 20 edges after a core reset");
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_reg: reg_clk reset with FRAME set and with a request up
  // ---------------------------------------------------------------------------

  // Reset held low for cycles reg_clk cycles. release_edge is the edge before
  // the release, kept in the module so that other branches of a fork see it.
  longint release_edge;

  task automatic reg_reset_for(int cycles);
    ftu_tb.reg_reset_assert();
    repeat (cycles - 1)
      @(posedge ftu_tb.reg_clk);
    ftu_tb.reg_reset_release();
    release_edge = ftu_tb.u_regs.cycle;
  endtask

  task automatic expect_reset_status(string what);
    logic [31:0] value;
    ftu_tb.u_regs.read(REG_STATUS, value);
    if (value != 32'd0)
      ftu_tb.fail($sformatf("%s: STATUS 0x%08x after a reg_clk reset", what, value));
    ftu_tb.u_regs.read(REG_IRQ_ENABLE, value);
    if (value != 32'd0)
      ftu_tb.fail($sformatf("%s: IRQ_ENABLE 0x%08x after a reg_clk reset", what, value));
  endtask

  task automatic run_reset_reg_frame();
    longint      k;
    longint      first_after;
    longint      acknowledged;
    int          rises;
    logic [31:0] value;

    ftu_tb.u_host.configure(1'b1, 3, 8, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    set_irq_enable(32'h1F);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(1, 0, region(1, 0, 2, 3, 4, 2));
    ftu_tb.u_host.send_region(0, region(0, 0, 0, 0, 0, 0));
    ftu_tb.u_host.send_region(1, region(1, 0, 2, 3, 4, 2));
    ftu_tb.u_host.fill_pattern(95, 16, 8);
    ftu_tb.u_host.queue_frame(ftu_tb.u_host.next_tag(), 16, 8);
    ftu_tb.u_host.clear_status();
    clear_frame();
    rises = irq_rises;
    frame_start_at(next_accept(200), 1'b1, first_after);
    expect_frame_edge(first_after, rises, "frame start before the reg_clk reset");

    // reg_clk reset in row 2's packet with FRAME set and enabled, a read in
    // the first cycle after it
    ftu_tb.u_host.rows(3 + 2);
    k = ftu_tb.u_sink.last_strobe_edge;
    ftu_tb.wait_edge(k + D_ROW + 6);
    fork
      reg_reset_for(5);
      begin
        @(negedge ftu_tb.reg_rst_n);
        reg_edge_wait(ftu_tb.u_regs.cycle + RESET_GUARD);
        if (ftu_tb.reg_irq !== 1'b0)
          ftu_tb.fail("reg_irq high in a reg_clk reset");
        @(posedge ftu_tb.reg_rst_n);
        expect_reset_status("first access after the reg_clk reset");
      end
    join
    rises = irq_rises;
    ftu_tb.reg_cycles(20);
    set_irq_enable(FRAME_BIT);
    if (irq_rises != rises || ftu_tb.reg_irq !== 1'b0)
      ftu_tb.fail("FRAME reported again after a reg_clk reset");
    ftu_tb.u_host.check_status("after the reg_clk reset with FRAME set");
    ftu_tb.u_host.rows(8 - 2 + 1);
    ftu_tb.u_host.expect_clean_frame(ftu_tb.u_model.now_state.frame_number, "frame across the reg_clk reset");

    // The reset values reach the core at the next frame start, which disables
    // rows. Write the geometry again and apply it.
    ftu_tb.u_host.frame(2);
    ftu_tb.u_host.configure(1'b1, 3, 8, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    set_irq_enable(FRAME_BIT);
    ftu_tb.u_host.fill_pattern(96, 16, 8);
    ftu_tb.u_host.queue_frame(ftu_tb.u_host.next_tag(), 16, 8);
    clear_frame();

    // Frame start while the register side is in reset: the request waits and
    // sets FRAME on the first edge after the release. A read is held on the
    // port from the edge after the reset has acted.
    k = next_accept(200);
    ftu_tb.wait_edge(k - 80);
    fork
      reg_reset_for(8);
      ftu_tb.u_sink.strobe_at(k, 1'b1);
      begin
        @(negedge ftu_tb.reg_rst_n);
        reg_edge_wait(ftu_tb.u_regs.cycle + RESET_GUARD);
        ftu_tb.u_regs.access_now(1'b0, REG_STATUS, 32'd0, value);
        if (value[3:0] != 4'd0)
          ftu_tb.fail($sformatf("STATUS 0x%08x in the read held through a reg_clk reset", value));
        acknowledged = ftu_tb.u_regs.cycle - 1;
        ftu_tb.note($sformatf("held read acknowledged on edge %0d, release after edge %0d, FRAME %0d",
                              acknowledged, release_edge, value[4]));
        if (acknowledged > release_edge + 4 && !value[4])
          ftu_tb.fail("read after a reg_clk reset did not see FRAME from the request held through it");
        read_status(value, acknowledged);
        if (!value[4])
          ftu_tb.fail($sformatf("read acknowledged on edge %0d, after the reg_clk reset released after edge %0d, gave FRAME 0",
                                acknowledged, release_edge));
      end
    join
    ftu_tb.u_model.status[ST_FRAME] = 1'b1;
    rises = irq_rises;
    set_irq_enable(FRAME_BIT);
    if (irq_rises != rises + 1)
      ftu_tb.fail("reg_irq did not rise when FRAME was enabled after the reg_clk reset");
    ftu_tb.u_host.check_status("frame start in a reg_clk reset");
    clear_frame();
    ftu_tb.reg_cycles(20);
    ftu_tb.u_host.check_status("FRAME cleared after the reg_clk reset");

    // FRAME set just before the shortest reset is not reported again. The
    // port falls after the edge that sets FRAME, then one edge before it.
    ftu_tb.u_host.rows(8 + 3 - 1);
    ftu_tb.u_host.expect_clean_frame(ftu_tb.u_model.now_state.frame_number, "frame in a reg_clk reset");
    ftu_tb.u_host.configure(1'b0, 3, 8, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    for (int n = 0; n < 2; n++) begin
      set_irq_enable(FRAME_BIT);
      clear_frame();
      rises = irq_rises;
      frame_start_at(next_accept(200), 1'b1, first_after);
      if (n == 0) begin
        while (irq_rises == rises && ftu_tb.u_regs.cycle < first_after + 8)
          @(negedge ftu_tb.reg_clk);
        if (irq_rises == rises)
          ftu_tb.fail("FRAME not set before the shortest reg_clk reset");
      end else begin
        reg_edge_wait(first_after);
      end
      fork
        reg_reset_for(3);
        begin
          @(posedge ftu_tb.reg_rst_n);
          expect_reset_status("first access after the shortest reg_clk reset");
        end
      join
      ftu_tb.reg_cycles(20);
      if (irq_rises != rises + 1)
        ftu_tb.fail($sformatf("frame start before the shortest reg_clk reset: reg_irq rose %0d times", irq_rises - rises));
      expect_reset_status("frame start before the shortest reg_clk reset");
    end
    ftu_tb.u_host.configure(1'b0, 3, 8, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
  endtask

endmodule
