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

  typedef struct {
    logic [63:0] data;
    real         queued_ns;
  } request_t;

  request_t    requests[$];
  desc_record  records [int];
  int          requested = 0;
  int          completed = 0;
  event        request_done;

  // Queues the descriptor and returns once it is transferred, half a
  // nanosecond after the desc_clk edge that took it. A request made before a
  // drive point is driven there.
  task automatic send_now(logic [63:0] data, output desc_record record);
    int number;
    requests.push_back('{data: data, queued_ns: $realtime});
    number = ++requested;
    while (completed < number)
      @(request_done);
    record = records[number];
    records.delete(number);
  endtask

  bit          busy = 1'b0;
  bit          accept_seen = 1'b0;
  int          waited = 0;
  logic [63:0] data_on_port;

  // desc_valid and desc_ready as the next rising edge samples them
  always @(negedge desc_clk) begin
    accept_seen = busy && desc_valid && desc_ready;
    if (busy && !accept_seen)
      waited++;
    if (waited > SEND_TIMEOUT)
      ftu_tb.fail($sformatf("descriptor 0x%016x not taken in %0d desc_clk cycles", data_on_port, SEND_TIMEOUT));
  end

  // One process drives every descriptor, changing the port only at the drive
  // point a quarter period after each rising edge.
  initial begin
    drive_idle();
    forever begin
      desc_record record;
      bit         transferred;
      @(posedge desc_clk);
      transferred = accept_seen;
      if (transferred) begin
        accept_seen          = 1'b0;
        busy                 = 1'b0;
        record               = new();
        record.id            = next_id++;
        record.data          = data_on_port;
        record.eye           = int'(data_on_port[0]);
        record.transfer_edge = ftu_tb.edge_count;
        sent.push_back(record);
        ftu_tb.u_model.desc_transfer(record);
      end

      #0.5;
      if (transferred) begin
        records[completed + 1] = record;
        completed++;
        -> request_done;
      end

      #(DESC_QUARTER_NS - 0.5);
      if (!busy && requests.size() > 0 && requests[0].queued_ns < $realtime) begin
        data_on_port = requests.pop_front().data;
        busy         = 1'b1;
        waited       = 0;
        desc_valid   = 1'b1;
        desc_data    = data_on_port;
      end else if (!busy && desc_valid) begin
        drive_idle();
      end
    end
  end

  task automatic send_region(int eye, ftu_ref_pkg::region_t region, output desc_record record);
    send_now(ftu_ref_pkg::descriptor(eye, region, 16'($urandom)), record);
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
