// ---------------------------------------------------------------------------
// handshake_reset_tb.sv : resets across status, configuration and descriptors
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module handshake_reset_tb;

  import ftu_ref_pkg::*;

  localparam int FA           = 2;
  localparam int AR           = 4;
  localparam int PF           = 1;
  localparam int LP           = 16;
  localparam int RESET_CYCLES = 4;

  ftu_directed_bench #(.WATCHDOG_NS(400000.0)) bench ();

  typedef enum int {
    STATUS_CORE,
    STATUS_REG,
    CONFIG_REG,
    DESCRIPTOR_CORE,
    DESCRIPTOR_DESC,
    CASES
  } case_t;

  localparam string CASE_NAMES [CASES] = '{
    "core reset in a status handshake",
    "register reset in a status handshake",
    "register reset in a configuration copy",
    "core reset in a descriptor handshake",
    "descriptor reset in a descriptor handshake"
  };

  case_t running = CASES;
  int    met [CASES];

  // resets that meet the held data of the handshake under test
  always @(posedge bench.host.dut.core_reset) begin
    if (running == STATUS_CORE && bench.status_check.busy)
      met[STATUS_CORE]++;
    if (running == DESCRIPTOR_CORE && bench.descriptor_check.busy)
      met[DESCRIPTOR_CORE]++;
  end

  always @(posedge bench.host.dut.reg_reset) begin
    if (running == STATUS_REG && bench.status_check.busy)
      met[STATUS_REG]++;
    if (running == CONFIG_REG && bench.config_check.busy)
      met[CONFIG_REG]++;
  end

  always @(posedge bench.host.dut.desc_reset)
    if (running == DESCRIPTOR_DESC && bench.descriptor_check.busy)
      met[DESCRIPTOR_DESC]++;

  // an early strobe 100 cycles into a row raises a status event
  task automatic early_strobe(output realtime sample_time);
    bench.quiet_row(1'b0);
    bench.strobe(bench.host.edge_count + 2, 1'b0);
    sample_time = $realtime - bench.host.CORE_PERIOD_NS / 4.0;
  endtask

  task automatic settle();
    bench.wait_reset();
    repeat (300) @(posedge bench.host.core_clk);
  endtask

  initial begin
    realtime edge_time;

    bench.take_seed();
    foreach (met[i])
      met[i] = 0;
    bench.host.reset_all();
    bench.configure(FA, AR, PF, LP, 1'b1);
    bench.quiet_row(1'b1);

    // core reset from 0 to 60 ns after the strobe that raises the event
    running = STATUS_CORE;
    for (int i = 0; i < 25; i++) begin
      early_strobe(edge_time);
      bench.schedule_reset(bench.CORE_RESET, edge_time + 2.5 * i, RESET_CYCLES);
      settle();
    end

    // register reset from 0 to 5 reg_clk cycles after it
    running = STATUS_REG;
    for (int i = 0; i < 6; i++) begin
      early_strobe(edge_time);
      bench.schedule_reset(bench.REG_RESET, edge_time + bench.host.REG_PERIOD_NS * i, RESET_CYCLES);
      settle();
      bench.configure(FA, AR, PF, LP, 1'b1);
    end

    // register reset from 0 to 80 ns after a configuration write starts
    running = CONFIG_REG;
    for (int i = 0; i < 17; i++) begin
      bench.quiet_row(1'b0);
      bench.schedule_reset(bench.REG_RESET, $realtime + 5.0 * i, RESET_CYCLES);
      bench.host.write_register(bench.REG_CONTROL, 32'd1);
      settle();
      bench.configure(FA, AR, PF, LP, 1'b1);
    end

    // core reset from 0 to 21 ns after a descriptor is taken
    running = DESCRIPTOR_CORE;
    for (int i = 0; i < 15; i++) begin
      bench.quiet_row(1'b0);
      bench.schedule_reset_after_descriptor(bench.CORE_RESET, 1.5 * i, RESET_CYCLES);
      bench.send_region(i % 2, region(1, bench.pick(i, 0, 400), bench.pick(50 + i, 0, AR - 1), bench.pick(100 + i, 1, 320), 1, 0));
      settle();
    end

    // Descriptor reset from 3 desc_clk edges before the edge that takes a
    // descriptor to 4 edges after it. The descriptor is driven after the
    // next desc_clk edge and taken on the one after that, and a reset that
    // reaches desc_ready first delays it.
    running = DESCRIPTOR_DESC;
    for (int i = 0; i < 8; i++) begin
      bench.quiet_row(1'b0);
      @(posedge bench.host.desc_clk);
      #0.5;
      edge_time = $realtime - 0.5 + 2.0 * bench.host.DESC_PERIOD_NS;
      bench.schedule_reset(bench.DESC_RESET, edge_time + bench.host.DESC_PERIOD_NS * (i - 4) + 0.5, RESET_CYCLES);
      bench.send_region(i % 2, region(1, bench.pick(200 + i, 0, 400), 0, bench.pick(300 + i, 1, 320), AR, 0));
      settle();
    end
    running = CASES;

    // every sweep must have met its handshake at least once
    for (int c = 0; c < CASES; c++) begin
      $display("%s: %0d resets met the held data", CASE_NAMES[c], met[c]);
      if (met[c] == 0)
        bench.host.fail($sformatf("premise: no %s met the held data", CASE_NAMES[c]));
    end
    bench.finish("handshake_reset");
  end

endmodule
