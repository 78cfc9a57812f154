// ---------------------------------------------------------------------------
// read_reset_tb.sv : core resets across reads of a core register
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module read_reset_tb;

  import ftu_ref_pkg::*;

  localparam int  FA           = 2;
  localparam int  AR           = 4;
  localparam int  PF           = 1;
  localparam int  LP           = 16;
  localparam int  OFFSETS      = 27;
  localparam real FIRST_OFFSET = -5.0;
  localparam real STEP         = 2.5;
  localparam int  RESET_CYCLES = 4;

  ftu_directed_bench #(.WATCHDOG_NS(200000.0)) bench ();

  int held_resets = 0;
  int returned_before = 0;
  int returned_after = 0;

  // core resets that meet read_hold while the register side may take it
  always @(posedge bench.host.dut.core_reset)
    if (bench.read_check.busy)
      held_resets++;

  initial begin
    logic [31:0] previous;
    logic [31:0] value;
    realtime     request_edge;
    realtime     offset;

    bench.take_seed();
    bench.host.reset_all();
    bench.configure(FA, AR, PF, LP, 1'b1);

    // Each step sends a frame up to its first active row and reads eye 1's
    // commit time after that row. The request is sampled on reg_clk edge r,
    // and core_rst_n falls from 5 ns before r to 60 ns after it, past the
    // acknowledge that returns the data.
    for (int i = 0; i < OFFSETS; i++) begin
      offset = FIRST_OFFSET + STEP * i;
      for (int row = 0; row <= FA; row++)
        bench.quiet_row(row == 0);
      bench.send_region(0, region(1, bench.pick(i, 0, 400), 0, bench.pick(100 + i, 1, 320), AR, 0));
      bench.send_region(1, region(1, bench.pick(200 + i, 0, 400), 0, bench.pick(300 + i, 1, 320), AR, 0));
      repeat (100) @(posedge bench.host.core_clk);
      bench.host.register_access(1'b0, bench.REG_COMMIT_TIME_1, '0, previous);
      if (previous == 32'd0)
        bench.host.fail("premise: COMMIT_TIME_1 reads 0 before the reset");

      // the request is raised after the next reg_clk edge and sampled on the
      // one after it
      @(posedge bench.host.reg_clk);
      #1.0;
      request_edge = $realtime - 1.0 + 2.0 * bench.host.REG_PERIOD_NS;
      bench.schedule_reset(bench.CORE_RESET, request_edge + offset, RESET_CYCLES);
      bench.host.register_access(1'b0, bench.REG_COMMIT_TIME_1, '0, value);
      bench.wait_reset();

      // the value from before the reset, or the reset value 0 after it
      if (value == previous)
        returned_before++;
      else if (value == 32'd0)
        returned_after++;
      else
        bench.host.fail($sformatf("core reset at r + %0.1f ns: COMMIT_TIME_1 reads %h, neither %h from before the reset nor 0",
                                  offset, value, previous));
      repeat (200) @(posedge bench.host.core_clk);
    end

    // a read after the last reset
    bench.quiet_row(1'b1);
    bench.send_region(1, region(1, 0, 0, 16, AR, 0));
    repeat (100) @(posedge bench.host.core_clk);
    bench.host.register_access(1'b0, bench.REG_COMMIT_TIME_1, '0, value);
    if (value == 32'd0)
      bench.host.fail("COMMIT_TIME_1 reads 0 after a commit");

    $display("reads returning the value before the reset %0d, the reset value %0d", returned_before, returned_after);
    $display("core resets while read_hold was held %0d", held_resets);
    if (held_resets < 3)
      bench.host.fail($sformatf("premise: %0d core resets met read_hold while it was held, expected at least 3",
                                held_resets));
    bench.finish("read_reset");
  end

endmodule
