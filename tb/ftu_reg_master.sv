// ---------------------------------------------------------------------------
// ftu_reg_master.sv : register port requester and protocol monitor
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq
);

  import ftu_bench_pkg::*;

  localparam int ACCESS_TIMEOUT = 400;

  int     accesses = 0;
  longint cycle = 0;
  bit     in_reset = 1'b1;
  longint reset_cycle = 0;

  always @(posedge reg_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Register file shadow
  // ---------------------------------------------------------------------------

  logic [31:0] control;
  logic [31:0] first_active;
  logic [31:0] active_rows;
  logic [31:0] prefill_rows;
  logic [31:0] lane_pixels;
  logic [31:0] irq_enable;

  function automatic void shadow_reset();
    control      = 32'd0;
    first_active = 32'd8;
    active_rows  = 32'd3840;
    prefill_rows = 32'd4;
    lane_pixels  = 32'd1920;
    irq_enable   = 32'd0;
  endfunction

  initial shadow_reset();

  function automatic geometry_t shadow_geometry();
    geometry_t g;
    g.enable = control[0];
    g.fa     = first_active[11:0];
    g.ar     = active_rows[11:0];
    g.pf     = prefill_rows[3:0];
    g.lp     = lane_pixels[10:0];
    return g;
  endfunction

  // write effect on the shadow; returns 1 for a geometry register
  function automatic bit shadow_write(logic [11:0] addr, logic [31:0] data);
    case ({addr[11:2], 2'b00})
      REG_CONTROL:      begin control      = data & 32'h1;   return 1; end
      REG_FIRST_ACTIVE: begin first_active = data & 32'hFFF; return 1; end
      REG_ACTIVE_ROWS:  begin active_rows  = data & 32'hFFF; return 1; end
      REG_PREFILL_ROWS: begin prefill_rows = data & 32'hF;   return 1; end
      REG_LANE_PIXELS:  begin lane_pixels  = data & 32'h7FF; return 1; end
      REG_IRQ_ENABLE:   irq_enable = data & 32'h1F;
      default: ;
    endcase
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Idle drive
  // ---------------------------------------------------------------------------

  // Address and data carry junk between accesses, since only reg_req qualifies them.
  function automatic void drive_idle();
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 12'($urandom);
    reg_wdata = $urandom;
  endfunction

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    real         queued_ns;
  } request_t;

  request_t    requests[$];
  logic [31:0] results [int];
  int          requested = 0;
  int          completed = 0;
  event        request_done;

  // Queues the access and returns one nanosecond after the reg_clk edge that
  // completed it. A request made before a drive point is driven there, so an
  // access queued on return starts in the cycle after the acknowledge.
  task automatic access_now(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int number;
    requests.push_back('{write: write, addr: addr, wdata: wdata, queued_ns: $realtime});
    number = ++requested;
    while (completed < number)
      @(request_done);
    rdata = results[number];
    results.delete(number);
  endtask

  bit          busy = 1'b0;
  bit          ack_seen = 1'b0;
  int          waited = 0;
  request_t    current;
  logic [31:0] rdata_seen;

  // reg_ack and reg_rdata as the next rising edge samples them
  always @(negedge reg_clk) begin
    ack_seen = busy && reg_ack;
    if (ack_seen)
      rdata_seen = reg_rdata;
    else if (busy)
      waited++;
    if (busy && waited > ACCESS_TIMEOUT && !in_reset)
      ftu_tb.fail($sformatf("register %s of 0x%03x not acknowledged in %0d cycles",
                            current.write ? "write" : "read", current.addr, ACCESS_TIMEOUT));
  end

  // One process runs every access, changing the port only at the drive point a
  // quarter period after each rising edge, back to back when requests queue up.
  initial begin
    drive_idle();
    forever begin
      bit done;
      @(posedge reg_clk);
      done     = ack_seen;
      ack_seen = 1'b0;

      #1.0;
      if (done) begin
        busy = 1'b0;
        accesses++;
        if (current.write && shadow_write(current.addr, current.wdata))
          ftu_tb.u_model.config_copy(shadow_geometry());
        results[completed + 1] = rdata_seen;
        completed++;
        -> request_done;
      end

      #(REG_QUARTER_NS - 1.0);
      if (!busy && requests.size() > 0 && requests[0].queued_ns < $realtime) begin
        current   = requests.pop_front();
        busy      = 1'b1;
        waited    = 0;
        reg_req   = 1'b1;
        reg_write = current.write;
        reg_addr  = current.addr;
        reg_wdata = current.wdata;
      end else if (!busy && reg_req) begin
        drive_idle();
      end
    end
  end

  task automatic write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access_now(1'b1, addr, data, unused);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data);
    access_now(1'b0, addr, 32'd0, data);
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected)
      ftu_tb.fail($sformatf("%s: register 0x%03x read 0x%08x, expected 0x%08x", what, addr, data, expected));
  endtask

  // the five geometry registers, as one set
  task automatic write_geometry(bit enable, int fa, int ar, int pf, int lp);
    write(REG_FIRST_ACTIVE, 32'(fa));
    write(REG_ACTIVE_ROWS, 32'(ar));
    write(REG_PREFILL_ROWS, 32'(pf));
    write(REG_LANE_PIXELS, 32'(lp));
    write(REG_CONTROL, 32'(enable));
  endtask

  task automatic check_rw_registers(string what);
    read_expect(REG_CONTROL, control, what);
    read_expect(REG_FIRST_ACTIVE, first_active, what);
    read_expect(REG_ACTIVE_ROWS, active_rows, what);
    read_expect(REG_PREFILL_ROWS, prefill_rows, what);
    read_expect(REG_LANE_PIXELS, lane_pixels, what);
    read_expect(REG_IRQ_ENABLE, irq_enable, what);
  endtask

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  function automatic void reg_reset(bit asserted);
    if (asserted) begin
      in_reset    = 1'b1;
      reset_cycle = cycle;
      shadow_reset();
      ftu_tb.u_model.status_reg_reset();
    end else begin
      in_reset = 1'b0;
      if (!ftu_tb.core_in_reset)
        ftu_tb.u_model.config_copy(shadow_geometry());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Protocol monitor
  // ---------------------------------------------------------------------------

  bit previous_ack = 1'b0;

  function automatic void check_port();
    if (!reg_ack && reg_rdata !== 32'd0)
      ftu_tb.fail($sformatf("reg_rdata 0x%08x without reg_ack", reg_rdata));
    if (reg_ack) begin
      if (previous_ack)
        ftu_tb.fail("reg_ack in two consecutive cycles");
      if (!reg_req)
        ftu_tb.fail("reg_ack without a request");
      if (reg_write && reg_rdata !== 32'd0)
        ftu_tb.fail($sformatf("reg_rdata 0x%08x on a write acknowledge", reg_rdata));
      if (in_reset && cycle >= reset_cycle + 3)
        ftu_tb.fail("reg_ack while reg_clk is in reset");
    end
    previous_ack = reg_ack;
  endfunction

  // the port is judged once the power-on reset has acted
  always @(negedge reg_clk)
    if (cycle >= 3)
      check_port();

endmodule
