// ---------------------------------------------------------------------------
// reset_x_tb.sv : four-state check of control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  logic         core_clk = 1'b0;
  logic         desc_clk = 1'b0;
  logic         reg_clk  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         desc_rst_n = 1'b0;
  logic         reg_rst_n  = 1'b0;

  logic         ing_ready;
  logic         egr_valid;
  logic         egr_sop;
  logic         egr_eop;
  logic [127:0] egr_data;
  logic         desc_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [15:0]  scan_out;

  // clocks
  always #0.3545 core_clk = ~core_clk;
  always #2.0    desc_clk = ~desc_clk;
  always #5.0    reg_clk  = ~reg_clk;

  foyer_ftu dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ing_valid       (1'b0),
    .ing_ready       (ing_ready),
    .ing_data        (256'd0),
    .ing_last        (1'b0),
    .egr_valid       (egr_valid),
    .egr_sop         (egr_sop),
    .egr_eop         (egr_eop),
    .egr_data        (egr_data),
    .egr_row_strobe  (1'b0),
    .egr_frame_start (1'b0),
    .desc_clk        (desc_clk),
    .desc_rst_n      (desc_rst_n),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_data       (64'd0),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  logic [6:0] control;
  int         unknown_cycles;

  assign control = {ing_ready, desc_ready, egr_valid, egr_sop, egr_eop, reg_ack, reg_irq};

  // resets held for 30 reg_clk cycles, then released
  initial begin
    unknown_cycles = 0;
    #300.0;
    core_rst_n = 1'b1;
    desc_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    #400.0;
    if (unknown_cycles != 0) begin
      $error("RESET_X FAIL: control outputs unknown in %0d core cycles", unknown_cycles);
    end else begin
      $display("RESET_X PASS: ing_ready desc_ready egr_valid egr_sop egr_eop reg_ack reg_irq known");
    end
    $finish;
  end

  // checked from the second half of reset on
  always @(posedge core_clk) begin
    if ($realtime > 150.0 && $isunknown(control)) begin
      unknown_cycles <= unknown_cycles + 1;
      if (unknown_cycles < 5) begin
        $display("unknown control outputs at %0.3f ns: %b", $realtime, control);
      end
    end
  end

endmodule
