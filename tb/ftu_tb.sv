// ---------------------------------------------------------------------------
// ftu_tb.sv : FOYER-FTU top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_tb;

  import ftu_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ing_valid;
  logic         ing_ready;
  logic [255:0] ing_data;
  logic         ing_last;
  logic         egr_valid;
  logic         egr_sop;
  logic         egr_eop;
  logic [127:0] egr_data;
  logic         egr_row_strobe;
  logic         egr_frame_start;
  logic         desc_clk = 1'b0;
  logic         desc_rst_n = 1'b0;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  foyer_ftu dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .ing_last        (ing_last),
    .egr_valid       (egr_valid),
    .egr_sop         (egr_sop),
    .egr_eop         (egr_eop),
    .egr_data        (egr_data),
    .egr_row_strobe  (egr_row_strobe),
    .egr_frame_start (egr_frame_start),
    .desc_clk        (desc_clk),
    .desc_rst_n      (desc_rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench units
  // ---------------------------------------------------------------------------

  ftu_reg_master u_regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq)
  );

  ftu_link_source u_link (
    .core_clk  (core_clk),
    .ing_valid (ing_valid),
    .ing_ready (ing_ready),
    .ing_data  (ing_data),
    .ing_last  (ing_last)
  );

  ftu_desc_source u_desc (
    .desc_clk   (desc_clk),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  ftu_panel_sink u_sink (
    .core_clk        (core_clk),
    .egr_valid       (egr_valid),
    .egr_sop         (egr_sop),
    .egr_eop         (egr_eop),
    .egr_data        (egr_data),
    .egr_row_strobe  (egr_row_strobe),
    .egr_frame_start (egr_frame_start)
  );

  ftu_frame_model u_model ();
  ftu_row_builder u_rows ();
  ftu_host        u_host ();
  ftu_video_runs  u_video ();
  ftu_control_runs u_control ();
  ftu_reset_runs  u_reset ();
  ftu_irq_runs    u_irq ();

  // ---------------------------------------------------------------------------
  // Run arguments
  // ---------------------------------------------------------------------------

  string test;
  int    seed;
  bit    verbose;
  real   core_period_ns;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.709;
    if (core_period_ns < 0.3 || core_period_ns > 5.0)
      core_period_ns = 0.709;
    void'($urandom(seed));
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // core_clk edge number, counted from the start of simulation, and the edge
  // whose drive point has passed
  longint edge_count = 0;
  longint drive_edge = 0;
  real    drive_ns = 0.0;
  real    core_half_ns;
  real    core_quarter_ns;

  // The count is raised in the clock process before the edge, so a process
  // that wakes on the edge already reads its number. Half and quarter period
  // are whole time steps, so the period never drifts.
  // Start phases keep the three clocks from sharing an edge, so ordering at a
  // crossing never depends on the simulator's event order.
  initial begin
    #0.001;
    core_half_ns    = real'(longint'(core_period_ns * 5000.0)) / 10000.0;
    core_quarter_ns = real'(longint'(core_period_ns * 2500.0)) / 10000.0;
    forever begin
      #(core_half_ns);
      edge_count = edge_count + 1;
      core_clk   = 1'b1;
      #(core_quarter_ns);
      drive_ns   = $realtime;
      drive_edge = edge_count;
      #(core_half_ns - core_quarter_ns);
      core_clk   = 1'b0;
    end
  end

  initial begin
    #1.2343;
    forever begin
      desc_clk = 1'b1;
      #(DESC_PERIOD_NS / 2.0) desc_clk = 1'b0;
      #(DESC_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #3.7771;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // scan clock, free-running in every run but the workload
  // scan_mode and scan_en stay 0, so no domain may take this clock. The chain
  // inputs come from a fixed sequence, which leaves the bench's random draws
  // as they were.
  localparam real SCAN_PERIOD_NS = 10.0;

  logic [15:0] scan_pattern = 16'hACE1;

  initial begin
    #0.01;
    if (test != "workload") begin
      #2.3119;
      forever begin
        scan_clk = 1'b1;
        #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
        scan_pattern = {scan_pattern[14:0], scan_pattern[15] ^ scan_pattern[13] ^ scan_pattern[12] ^ scan_pattern[10]};
        scan_in = scan_pattern;
        #(SCAN_PERIOD_NS / 2.0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Failure reports and edge waits
  // ---------------------------------------------------------------------------

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL test=%s edge %0d (%0.3f ns): %s", test, edge_count, $realtime, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("note edge %0d: %s", edge_count, message);
  endfunction

  function automatic void trace(string message);
    if (verbose)
      $display("trace edge %0d: %s", edge_count, message);
  endfunction

  // Returns at the drive point after core edge k, where a value set is first
  // sampled on edge k + 1. Long waits sleep through most of the interval, so
  // the simulator does not wake this process on every edge.
  task automatic wait_edge(longint k);
    if (drive_edge > k || (drive_edge == k && $realtime > drive_ns))
      fail($sformatf("bench asked to wait for past edge %0d", k));
    if (k - edge_count > 2)
      #(real'(k - edge_count - 2) * 2.0 * core_half_ns);
    wait (drive_edge >= k);
  endtask

  // the next drive point not yet reached by the caller
  task automatic next_drive();
    wait_edge(drive_edge == edge_count ? edge_count + 1 : edge_count);
  endtask

  task automatic core_cycles(int n);
    wait_edge(edge_count + n);
  endtask

  task automatic reg_cycles(int n);
    repeat (n)
      @(posedge reg_clk);
    #1.0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  longint core_reset_edge = 0;
  longint core_release_edge = 0;
  bit     core_in_reset = 1'b1;

  task automatic core_reset_assert();
    next_drive();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = edge_count;
    trace($sformatf("core_rst_n low after edge %0d", edge_count));
    u_model.core_reset();
    u_sink.core_reset(edge_count);
    u_link.core_reset();
  endtask

  task automatic core_reset_release();
    next_drive();
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = edge_count;
    trace($sformatf("core_rst_n high after edge %0d", edge_count));
    u_model.core_released(edge_count);
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    core_cycles(cycles);
    core_reset_release();
  endtask

  task automatic desc_reset_assert();
    @(posedge desc_clk);
    #(DESC_QUARTER_NS);
    desc_rst_n = 1'b0;
    u_desc.desc_reset(1'b1);
    u_model.desc_reset();
  endtask

  task automatic desc_reset_release();
    @(posedge desc_clk);
    #(DESC_QUARTER_NS);
    desc_rst_n = 1'b1;
    u_desc.desc_reset(1'b0);
  endtask

  task automatic reg_reset_assert();
    @(posedge reg_clk);
    #(REG_QUARTER_NS);
    reg_rst_n = 1'b0;
    u_regs.reg_reset(1'b1);
  endtask

  task automatic reg_reset_release();
    @(posedge reg_clk);
    #(REG_QUARTER_NS);
    reg_rst_n = 1'b1;
    u_regs.reg_reset(1'b0);
  endtask

  // power-on: all three resets held for several cycles of their clocks
  task automatic power_on();
    u_model.core_reset();
    u_desc.desc_reset(1'b1);
    u_regs.reg_reset(1'b1);
    #60.0;
    fork
      core_reset_release();
      desc_reset_release();
      reg_reset_release();
    join
    core_cycles(8);
  endtask

  // ---------------------------------------------------------------------------
  // Run dispatch
  // ---------------------------------------------------------------------------

  real watchdog_ns;

  initial begin
    #0.01;
    case (test)
      "workload":   watchdog_ns = 140_000.0;
      "model":      watchdog_ns = 200_000.0;
      "frame":      watchdog_ns = 200_000.0;
      "inset":      watchdog_ns = 200_000.0;
      default:      watchdog_ns = 160_000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      end
    join_none

    // the CRC function against the catalogue check value of CRC-32/MPEG-2
    if (ftu_ref_pkg::crc_check_string() != 32'h0376E6E7)
      fail("bench CRC function fails its check value");

    power_on();
    case (test)
      "workload":    u_video.run_workload();
      "model":       u_video.run_model();
      "frame":       u_video.run_frame();
      "gating":      u_video.run_gating();
      "inset":       u_video.run_inset();
      "descriptor":  u_control.run_descriptor();
      "strobe":      u_control.run_strobe();
      "late":        u_control.run_late();
      "registers":   u_control.run_registers();
      "reset_core":  u_reset.run_reset_core();
      "reset_desc":  u_reset.run_reset_desc();
      "reset_reg":   u_reset.run_reset_reg();
      default:       fail($sformatf("unknown test name '%s'", test));
    endcase

    u_sink.finish_check();
    u_model.finish_check();
    $display("rows checked %0d, beats checked %0d, ingress packets %0d, register accesses %0d",
             u_sink.rows_checked, u_sink.beats_checked, u_link.packets_sent, u_regs.accesses);
    $display("BENCH PASS");
    $finish;
  end

endmodule
