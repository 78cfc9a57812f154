// ---------------------------------------------------------------------------
// ftu_desc_source.sv : region descriptor driver of the sensor hub side
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_desc_source (
  input  logic        desc_clk,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  import ftu_bench_pkg::*;

  localparam int SEND_TIMEOUT = 4000;

  desc_record sent[$];
  int         next_id = 0;
  longint     cycle = 0;
  bit         in_reset = 1'b1;
  longint     reset_cycle = 0;
  longint     core_reset_cycle = 0;
  bit         core_reset_seen = 1'b0;

  always @(posedge desc_clk)
    cycle <= cycle + 1;

  function automatic void drive_idle();
    desc_valid = 1'b0;
    desc_data  = {$urandom, $urandom};
  endfunction

  // ---------------------------------------------------------------------------
  // Send
  // ---------------------------------------------------------------------------

  logic [63:0] requests[$];
  desc_record  records [int];
  int          requested = 0;
  int          completed = 0;
  event        request_made;
  event        request_done;

  // Drives the descriptor at once; the caller is just after a desc_clk edge.
  task automatic send_now(logic [63:0] data, output desc_record record);
    int number;
    requests.push_back(data);
    number = ++requested;
    -> request_made;
    while (completed < number)
      @(request_done);
    record = records[number];
    records.delete(number);
  endtask

  // one process drives every descriptor
  initial begin
    drive_idle();
    forever begin
      logic [63:0] data;
      desc_record  record;
      int          waited;
      while (requests.size() == 0)
        @(request_made);
      data       = requests.pop_front();
      desc_valid = 1'b1;
      desc_data  = data;
      waited     = 0;
      forever begin
        @(negedge desc_clk);
        if (desc_ready)
          break;
        waited++;
        if (waited > SEND_TIMEOUT)
          ftu_tb.fail($sformatf("descriptor 0x%016x not taken in %0d desc_clk cycles", data, SEND_TIMEOUT));
      end
      @(posedge desc_clk);
      record               = new();
      record.id            = next_id++;
      record.data          = data;
      record.eye           = int'(data[0]);
      record.transfer_edge = ftu_tb.edge_count;
      sent.push_back(record);
      ftu_tb.u_model.desc_transfer(record);
      #0.5;
      drive_idle();
      records[completed + 1] = record;
      completed++;
      -> request_done;
    end
  end

  task automatic send(logic [63:0] data, output desc_record record);
    @(posedge desc_clk);
    #0.5;
    send_now(data, record);
  endtask

  task automatic send_region(int eye, ftu_ref_pkg::region_t region, output desc_record record);
    send(ftu_ref_pkg::descriptor(eye, region, 16'($urandom)), record);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  function automatic void desc_reset(bit asserted);
    in_reset    = asserted;
    reset_cycle = cycle;
  endfunction

  // desc_ready is low while desc_clk or core_clk is in reset
  always @(negedge desc_clk) begin
    if (ftu_tb.core_in_reset && !core_reset_seen) begin
      core_reset_seen  = 1'b1;
      core_reset_cycle = cycle;
    end
    if (!ftu_tb.core_in_reset)
      core_reset_seen = 1'b0;
    if (desc_ready && in_reset && cycle >= reset_cycle + 3)
      ftu_tb.fail("desc_ready high while desc_clk is in reset");
    if (desc_ready && core_reset_seen && cycle >= core_reset_cycle + 4)
      ftu_tb.fail("desc_ready high while core_clk is in reset");
  end

endmodule
