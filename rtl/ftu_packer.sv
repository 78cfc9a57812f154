// ---------------------------------------------------------------------------
// ftu_packer.sv : row packet beats, CRC-32 and egress registers
// ---------------------------------------------------------------------------

module ftu_packer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                beat_valid,
  input  logic [1:0]          beat_kind,
  input  logic [127:0]        header,
  input  logic [LANES*30-1:0] pixels,
  output logic                egr_valid,
  output logic                egr_sop,
  output logic                egr_eop,
  output logic [127:0]        egr_data
);

  // a pixel beat holds at most four pixels below bit 120
  if (LANES > 4) begin : g_lanes_check
    $error("ftu_packer: a pixel beat holds at most four lanes");
  end

  // ---------------------------------------------------------------------------
  // CRC-32/MPEG-2 over one beat
  // ---------------------------------------------------------------------------

  localparam logic [31:0] POLY = 32'h04C1_1DB7;
  localparam logic [31:0] INIT = 32'hFFFF_FFFF;

  // Row i tells which bits of {beat, state} make bit i of the state after
  // one beat, shifted in from bit 127 down to bit 0.
  function automatic logic [31:0][159:0] crc_matrix();
    logic [31:0][159:0] state;
    logic [159:0]       feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = 160'(1) << i;
    end
    for (int bit_index = 127; bit_index >= 0; bit_index--) begin
      feedback = state[31] ^ (160'(1) << (32 + bit_index));
      for (int i = 31; i > 0; i--) begin
        state[i] = state[i-1] ^ ({160{POLY[i]}} & feedback);
      end
      state[0] = {160{POLY[0]}} & feedback;
    end
    return state;
  endfunction

  localparam logic [31:0][159:0] CRC_MATRIX = crc_matrix();

  // ---------------------------------------------------------------------------
  // Stage 1: beat assembly
  // ---------------------------------------------------------------------------

  // A CRC beat takes its data in stage 3, so its stage 1 data is unused.
  logic         assembled_valid;
  logic         assembled_header;
  logic         assembled_crc;
  logic [127:0] assembled_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      assembled_valid <= 1'b0;
    end else begin
      assembled_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    assembled_header <= beat_kind == 2'd0;
    assembled_crc    <= beat_kind == 2'd2;
    assembled_beat   <= (beat_kind == 2'd1) ? 128'(pixels) : header;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: the beat's share of the CRC
  // ---------------------------------------------------------------------------

  logic [31:0] beat_term;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beat_term[i] = ^(assembled_beat & CRC_MATRIX[i][159:32]);
    end
  end

  logic         term_valid;
  logic         term_header;
  logic         term_crc;
  logic [127:0] term_beat;
  logic [31:0]  term;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= assembled_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_header <= assembled_header;
    term_crc    <= assembled_crc;
    term_beat   <= assembled_beat;
    term        <= beat_term;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: CRC state and egress registers
  // ---------------------------------------------------------------------------

  // a header beat restarts from the initial value
  logic [31:0] crc;
  logic [31:0] crc_start;
  logic [31:0] crc_next;

  assign crc_start = term_header ? INIT : crc;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_next[i] = ^(crc_start & CRC_MATRIX[i][31:0]) ^ term[i];
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid && !term_crc) begin
      crc <= crc_next;
    end
  end

  // the CRC beat sends the state over the header and every pixel beat since
  always_ff @(posedge clk) begin
    if (rst || !term_valid) begin
      egr_valid <= 1'b0;
      egr_sop   <= 1'b0;
      egr_eop   <= 1'b0;
      egr_data  <= '0;
    end else begin
      egr_valid <= 1'b1;
      egr_sop   <= term_header;
      egr_eop   <= term_crc;
      egr_data  <= term_crc ? 128'(crc) : term_beat;
    end
  end

endmodule
