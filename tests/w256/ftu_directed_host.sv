// ---------------------------------------------------------------------------
// ftu_directed_host.sv : block, port drivers and row checks
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_directed_host #(
  parameter real WATCHDOG_NS = 100000.0
);

  import ftu_ref_pkg::*;

  localparam real CORE_PERIOD_NS = 0.709;
  localparam real DESC_PERIOD_NS = 4.0;
  localparam real REG_PERIOD_NS  = 10.0;
  localparam int  D_ROW          = 24;
  localparam int  SEED           = 1411;
  localparam int  BEAT_TIMEOUT   = 100000;

  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_FIRST_ACTIVE = 12'h008;
  localparam logic [11:0] REG_ACTIVE_ROWS  = 12'h00C;
  localparam logic [11:0] REG_PREFILL_ROWS = 12'h010;
  localparam logic [11:0] REG_LANE_PIXELS  = 12'h014;
  localparam logic [11:0] REG_UNDERRUN     = 12'h020;
  localparam logic [11:0] REG_MALFORMED    = 12'h028;
  localparam logic [11:0] REG_LATE         = 12'h02C;
  localparam logic [11:0] REG_ROWS_SENT    = 12'h044;

  // -------------------------------------------------------------------------
  // Clocks and block
  // -------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic desc_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(DESC_PERIOD_NS / 2.0) desc_clk = ~desc_clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  always #(REG_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  logic         core_rst_n = 1'b0;
  logic         desc_rst_n = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         ing_valid  = 1'b0;
  logic         ing_ready;
  logic [255:0] ing_data   = '0;
  logic         ing_last   = 1'b0;
  logic         egr_valid;
  logic         egr_sop;
  logic         egr_eop;
  logic [127:0] egr_data;
  logic         egr_row_strobe  = 1'b0;
  logic         egr_frame_start = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data  = '0;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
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
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  longint edge_count = 0;

  always @(posedge core_clk) edge_count <= edge_count + 1;

  // -------------------------------------------------------------------------
  // Failures and end of test
  // -------------------------------------------------------------------------
  int errors = 0;
  int rows_checked = 0;
  int pixels_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("TEST FAIL edge %0d: %s", edge_count, message);
  endfunction

  function automatic void finish_test(string name);
    $display("rows checked %0d, pixels checked %0d", rows_checked, pixels_checked);
    if (errors == 0)
      $display("TEST PASS %s", name);
    else
      $display("TEST FAIL %s: %0d errors", name, errors);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
    finish_test("watchdog");
  end

  // -------------------------------------------------------------------------
  // Resets and register port
  // -------------------------------------------------------------------------
  task automatic reset_all();
    core_rst_n = 1'b0;
    desc_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (10) @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    desc_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (10) @(posedge reg_clk);
  endtask

  // inputs change a quarter period after an edge, and ack is read at the falling edge
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int cycles;
    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles    = 0;
    value     = '0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        value = reg_rdata;
        break;
      end
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("register 0x%03h not acknowledged", address));
        break;
      end
    end
    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    reg_req   = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                input string name);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s reads %0d, expected %0d", name, value & mask, expected));
  endtask

  // -------------------------------------------------------------------------
  // Row strobes
  // -------------------------------------------------------------------------
  longint last_strobe_edge = 0;

  // drives a strobe that is sampled on the given edge
  task automatic strobe_at(input longint sample_edge, input bit frame_start);
    while (edge_count < sample_edge - 1)
      @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    egr_row_strobe   = 1'b1;
    egr_frame_start  = frame_start;
    last_strobe_edge = edge_count + 1;
    @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    egr_row_strobe  = 1'b0;
    egr_frame_start = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Ingress packets
  // -------------------------------------------------------------------------
  // The ignored bits of each word carry a pattern, so that a write of them
  // shows in the macro's unused bits.
  function automatic logic [255:0] periphery_beat(int image, int eye, int row, int beat);
    logic [255:0] data;
    data = '0;
    data[127:120] = 8'hA5;
    data[255:248] = 8'h5A;
    for (int p = 0; p < 4; p++) begin
      data[30*p +: 30]       = periphery_pixel(SEED, image, eye, row, 8*beat + p);
      data[128 + 30*p +: 30] = periphery_pixel(SEED, image, eye, row, 8*beat + 4 + p);
    end
    return data;
  endfunction

  // call a quarter period after a rising edge; returns at the same point
  task automatic send_beat(input logic [255:0] data, input bit last);
    bit ready;
    int cycles;
    ing_valid = 1'b1;
    ing_data  = data;
    ing_last  = last;
    cycles    = 0;
    do begin
      @(negedge core_clk);
      ready = (ing_ready === 1'b1);
      @(posedge core_clk);
      cycles++;
    end while (!ready && cycles < BEAT_TIMEOUT);
    if (!ready)
      fail("ingress beat not taken");
    #(CORE_PERIOD_NS / 4.0);
    ing_valid = 1'b0;
    ing_last  = 1'b0;
  endtask

  task automatic send_periphery(input int image, input int eye, input int tag, input int row, input int beats);
    logic [255:0] header;
    header        = '0;
    header[1:0]   = 2'd1;
    header[2]     = 1'(eye);
    header[11:8]  = 4'(tag);
    header[23:12] = 12'(row);
    send_beat(header, 1'b0);
    for (int b = 0; b < beats; b++)
      send_beat(periphery_beat(image, eye, row, b), b == beats - 1);
  endtask

  // -------------------------------------------------------------------------
  // Egress capture, read at the falling edge before the sampling edge
  // -------------------------------------------------------------------------
  class row_packet;
    longint       header_edge;
    longint       crc_edge;
    logic [127:0] header;
    logic [127:0] crc;
    logic [127:0] beats [$];
  endclass

  row_packet receiving;
  row_packet received [$];
  bit        in_packet = 1'b0;

  always @(negedge core_clk) begin
    if (egr_valid === 1'b1) begin
      if (egr_sop === 1'b1) begin
        if (in_packet)
          fail("header inside a row packet");
        receiving             = new();
        receiving.header_edge = edge_count + 1;
        receiving.header      = egr_data;
        in_packet             = 1'b1;
      end else if (!in_packet) begin
        fail("egress beat outside a row packet");
      end else if (egr_eop === 1'b1) begin
        receiving.crc      = egr_data;
        receiving.crc_edge = edge_count + 1;
        received.push_back(receiving);
        in_packet = 1'b0;
      end else begin
        receiving.beats.push_back(egr_data);
      end
    end else if (in_packet) begin
      fail("egr_valid low inside a row packet");
    end
  end

  // -------------------------------------------------------------------------
  // Row checks against the reference functions
  // -------------------------------------------------------------------------
  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  function automatic logic [29:0] expected_pixel(int image, int eye, int y, int x, int lp, int ar);
    logic [15:0][29:0] window;
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 4; i++)
        window[4*j + i] = periphery_pixel(SEED, image, eye, clamp(y/2 - 1 + j, 0, ar/2 - 1),
                                          clamp(x/2 - 1 + i, 0, lp - 1));
    return upscale(window, y % 2, x % 2);
  endfunction

  // Pixels of an eye marked as underrun are not specified and are skipped.
  function automatic void check_row(row_packet packet, longint strobe_edge, int y, int tag,
                                    logic [1:0] underrun, int lp, int ar, int image);
    logic [127:0] header;
    logic [31:0]  crc;
    logic [29:0]  pixel;
    int           pixel_errors;
    string        row_name;
    row_name = $sformatf("row %0d (tag %0d)", y, tag);
    rows_checked++;
    if (packet.header_edge - strobe_edge != D_ROW)
      fail($sformatf("%s: header sampled %0d edges after its strobe, expected %0d",
                     row_name, packet.header_edge - strobe_edge, D_ROW));
    header = row_header(y, tag, underrun, 2'b00, lp);
    if (packet.header !== header)
      fail($sformatf("%s: header %h, expected %h", row_name, packet.header, header));
    if (packet.beats.size() != lp)
      fail($sformatf("%s: %0d pixel beats, expected %0d", row_name, packet.beats.size(), lp));
    if (packet.crc_edge != packet.header_edge + lp + 1)
      fail($sformatf("%s: CRC beat %0d edges after the header", row_name, packet.crc_edge - packet.header_edge));
    crc = crc_beat(32'hFFFFFFFF, packet.header);
    foreach (packet.beats[n])
      crc = crc_beat(crc, packet.beats[n]);
    if (packet.crc !== {96'd0, crc})
      fail($sformatf("%s: CRC beat %h, expected %h", row_name, packet.crc, crc));
    pixel_errors = 0;
    for (int n = 0; n < packet.beats.size() && n < lp; n++) begin
      if (packet.beats[n][127:120] !== 8'd0)
        pixel_errors++;
      for (int lane = 0; lane < 4; lane++) begin
        if (underrun[lane / 2])
          continue;
        pixel = expected_pixel(image, lane / 2, y, (lane % 2 == 0) ? n : lp + n, lp, ar);
        pixels_checked++;
        if (packet.beats[n][30*lane +: 30] !== pixel) begin
          pixel_errors++;
          if (pixel_errors <= 4)
            fail($sformatf("%s beat %0d lane %0d: pixel %h, expected %h",
                           row_name, n, lane, packet.beats[n][30*lane +: 30], pixel));
        end
      end
    end
    if (pixel_errors > 0)
      fail($sformatf("%s: %0d pixel errors", row_name, pixel_errors));
  endfunction

endmodule
